// ===========================================================================
// reset_x_tb.sv : no unknown control output after reset from all X
// ===========================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real PERIOD_NS    = 0.9375;
  localparam int  RESET_DEPTH  = 3;
  localparam int  RESET_CYCLES = RESET_DEPTH + 2;
  localparam int  IDLE_CYCLES  = 200;
  localparam int  OUTPUTS      = 4;

  // =========================================================================
  // Clock and design
  // =========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         prim_valid  = 1'b0;
  logic [95:0]  prim_data   = '0;
  logic         chunk_ready = 1'b1;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic         prim_ready;
  logic         chunk_valid;
  logic [159:0] chunk_data;
  logic [7:0]   scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  frb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .prim_valid  (prim_valid),
    .prim_data   (prim_data),
    .prim_ready  (prim_ready),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_ready (chunk_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Checks
  // =========================================================================

  string       names   [OUTPUTS] = '{"prim_ready", "chunk_valid", "chunk_data[79]", "chunk_data[159]"};
  logic        values  [OUTPUTS];
  int          unknown [OUTPUTS];
  int          first   [OUTPUTS];
  int          samples;
  int          reset_cycles;
  int          total;

  // Outputs are sampled a quarter period after each rising edge, from the
  // edge at which reset takes effect (RESET_DEPTH + 1) to the end of the
  // idle run.
  task automatic sample(int cycle);
    values = '{prim_ready, chunk_valid, chunk_data[79], chunk_data[159]};
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        unknown[i]++;
        if (first[i] < 0)
          first[i] = cycle;
      end
    end
    samples++;
  endtask

  initial begin
    reset_cycles = RESET_CYCLES;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first[i]   = -1;
    end
    samples = 0;

    // reset from an unknown start
    for (int cycle = 1; cycle <= reset_cycles + IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      if (cycle == reset_cycles)
        rst_n = 1'b1;
      if (cycle > RESET_DEPTH)
        sample(cycle);
    end

    total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      total += unknown[i];
      $display("  %s unknown in %0d of %0d samples%s", names[i], unknown[i], samples,
               first[i] >= 0 ? $sformatf(", first in cycle %0d", first[i]) : "");
    end
    if (total == 0)
      $display("reset_x: PASS no control output unknown in %0d cycles after %0d cycles of reset", samples,
               reset_cycles);
    else
      $error("reset_x: FAIL %0d unknown samples of %0d outputs in %0d cycles after %0d cycles of reset", total,
             OUTPUTS, samples, reset_cycles);
    $finish;
  end

endmodule
