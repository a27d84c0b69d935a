// ===========================================================================
// fakeregfile_128x64.sv : simulation model of the two-port register file
// ===========================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // ------------------------------------------------------------------------
  // Read port
  // ------------------------------------------------------------------------
  // rclk and wclk are taken as one clock. A read of the word that the same
  // edge writes, in any bit, returns the whole word unknown.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in && |wmask_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // ------------------------------------------------------------------------
  // Write port
  // ------------------------------------------------------------------------
  // A write with an unknown address spoils every word.
  always @(posedge wclk) begin
    if (wen_in) begin
      if ((^waddr_in) === 1'bx) begin
        for (int word = 0; word < 128; word++)
          memory[word] <= {64{1'bx}};
      end
      else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
