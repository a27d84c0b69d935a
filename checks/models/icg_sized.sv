// ===========================================================================
// icg_sized.sv : simulation model of the kit's clock gate at the sizes that
//                the layout flow swaps in, for the project's netlist checks
// ===========================================================================

// The layout flow sizes the lane SRAMs' and state macros' read clock gates
// up to ICGx8DC (flow/clock_hoist.tcl). The function is that of ICGx2,
// whose model the testbench carries.
module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
