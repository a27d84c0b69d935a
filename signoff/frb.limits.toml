# frb: limits from the specification of Pukekohe-FRB

kind = "block"
kit  = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

# ---------------------------------------------------------------------------
# Corners: setup and hold at SS (0.63 V, 100 C), hold also at FF
# ---------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ---------------------------------------------------------------------------
# Clock: 1.0667 GHz functional, 200 MHz scan shift
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# primitive port, west edge
[[timing.port]]
name      = ["prim_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.420]

# chunk port, east edge; the list writer sits across the GPU
[[timing.port]]
name      = ["chunk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# reset and test pins in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]

# drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ---------------------------------------------------------------------------
# Layers, power and drop
# ---------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x64     = 3.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# one insertion a bank a cycle, sustained, from the bench's workload run
[[goal]]
figure = "insertions_per_bank_cycle"
value  = "bench_insertions_per_cycle / bench_banks"
min    = 1.0

# cycles from acceptance to the completed chunk, from the bench's latency run
[[goal]]
figure = "bench_latency_cycles"
max    = 13

# outline fixed at RTL freeze: 217.296 x 135.810 um, 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 29511.0
