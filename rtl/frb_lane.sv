// ===========================================================================
// frb_lane.sv : descriptor lookup and slot arithmetic of one lane
// ===========================================================================

module frb_lane
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,

  input  logic                  desc_we,
  input  logic [7:0]            desc_addr,
  input  logic [63:0]           desc_wdata,

  input  logic                  in_valid,
  input  logic [7:0]            in_row_address,
  input  logic [2:0]            in_row_offset,
  input  logic [BIN_W-1:0]      in_column,
  input  logic [BIN_W-1:0]      in_bin_offset,
  input  logic [2:0]            in_bin_step,
  input  logic [BIN_W-1:0]      in_gap_start,
  input  logic [BIN_W-1:0]      in_gap_width,
  input  logic [ID_W-1:0]       in_parent,

  output logic                  out_valid,
  output slot_bin_t             out_bin,

  output logic                  busy
);

  // ------------------------------------------------------------------------
  // Descriptor address and column
  // ------------------------------------------------------------------------
  logic [7:0]       address;
  logic [BIN_W-1:0] bin;
  logic [BIN_W-1:0] column;

  always_comb begin
    address = in_row_address + 8'(in_row_offset);
    bin     = in_bin_offset + BIN_W'(in_bin_step);
    column  = in_column + bin + ((bin >= in_gap_start) ? in_gap_width : '0);
  end

  // ------------------------------------------------------------------------
  // Descriptor SRAM, shared with the builder's writes
  // ------------------------------------------------------------------------
  logic [63:0] desc_word;
  desc_t       desc;

  frb_sram_sp256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (desc_we || in_valid),
    .we      (desc_we),
    .addr    (desc_we ? desc_addr : address),
    .wdata   (desc_wdata),
    .rdata   (desc_word)
  );

  assign desc = desc_t'(desc_word);

  // ------------------------------------------------------------------------
  // Column register beside the SRAM read
  // ------------------------------------------------------------------------
  logic                 column_valid;
  logic [BIN_W-1:0]     column_held;
  logic [ID_W-1:0]      parent_held;
  logic                 column_clk;

  frb_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_held <= column;
    parent_held <= in_parent;
  end

  // ------------------------------------------------------------------------
  // Slot arithmetic
  // ------------------------------------------------------------------------
  logic [BIN_W-1:0] offset;
  logic [7:0]       sum;
  slot_bin_t        slot_bin;

  always_comb begin
    offset         = column_held - desc.first_col
                   - ((desc.hole_width != 0 && column_held > desc.hole_first) ? desc.hole_width : '0);
    sum            = 8'(desc.base_mod) + 8'(offset);
    slot_bin.bank  = 3'(sum % 8'(NUM_BANKS));
    slot_bin.index = desc.base_div + sum / 8'(NUM_BANKS);
    slot_bin.parent = parent_held;
  end

  logic out_clk;

  frb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    out_bin <= slot_bin;

  // ------------------------------------------------------------------------
  // Valid bits
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      column_valid <= in_valid;
      out_valid    <= column_valid;
    end
  end

  assign busy = column_valid || out_valid;

endmodule
