// ===========================================================================
// scan_shift_tb.sv : shift test through every scan chain of a netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int CHAINS      = 8;
  localparam int EXTRA_BITS  = 256;
  localparam int DEPTH_LIMIT = 65536;
  localparam real PERIOD_NS  = 5.0;

  // =========================================================================
  // Clock and design
  // =========================================================================

  logic                clk         = 1'b0;
  logic                rst_n       = 1'b1;
  logic                prim_valid  = 1'b0;
  logic [95:0]         prim_data   = '0;
  logic                chunk_ready = 1'b0;
  logic                scan_en     = 1'b1;
  logic [CHAINS-1:0]   scan_in     = '0;
  logic                prim_ready;
  logic                chunk_valid;
  logic [159:0]        chunk_data;
  logic [CHAINS-1:0]   scan_out;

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
  // Shift and compare
  // =========================================================================

  int          length   [CHAINS];
  int          inverts  [CHAINS];
  int          errors   [CHAINS];
  int          compared [CHAINS];
  int          first_error [CHAINS];
  logic [31:0] lfsr     [CHAINS];
  bit          sent     [CHAINS][$];
  int          longest;
  int          cycles;
  int          failed;
  logic        expected;

  // Each chain gets its own 32-bit LFSR, so a short between two chains
  // shows as a mismatch.
  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", c), inverts[c]) ||
          length[c] < 1 || length[c] > DEPTH_LIMIT) begin
        $display("scan_shift_tb: no +length%0d or +inverts%0d, or out of range", c, c);
        $fatal(1);
      end
      if (length[c] > longest)
        longest = length[c];
      lfsr[c]        = 32'h1 + 32'h9e37 * (c + 1);
      errors[c]      = 0;
      compared[c]    = 0;
      first_error[c] = -1;
    end
    cycles = longest + EXTRA_BITS;

    // shift
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = step(lfsr[c]);
        scan_in[c] = lfsr[c][0];
        sent[c].push_back(lfsr[c][0]);
      end
      @(posedge clk);
      #1;
      // After edge n the last flop holds the bit sent at edge n - length + 1.
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] - 1) begin
          expected = sent[c][n - length[c] + 1] ^ inverts[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0)
              first_error[c] = n;
          end
        end
      end
    end

    // report
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d inverts %0d compared %0d errors %0d first_error_cycle %0d",
               c, length[c], inverts[c], compared[c], errors[c], first_error[c]);
      if (errors[c] != 0 || compared[c] < EXTRA_BITS)
        failed++;
    end
    $display("SHIFT %s chains %0d cycles %0d failed %0d", failed ? "FAIL" : "PASS", CHAINS, cycles, failed);
    $finish;
  end

endmodule
