// ===========================================================================
// frb_dispatch.sv : expander, lanes, issue and crossbar
// ===========================================================================

module frb_dispatch
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           rst_n,

  input  logic                           test_valid,
  input  frb_pkg::tested_t               test_item,
  output logic                           exp_afull,

  input  logic                           desc_we,
  input  logic [7:0]                     desc_addr,
  input  logic [63:0]                    desc_wdata,

  output logic                           exp_idle,

  output logic [NUM_BANKS-1:0]           ins_valid,
  output logic [NUM_BANKS-1:0][7:0]      ins_index,
  output logic [NUM_BANKS-1:0][15:0]     ins_parent,
  output logic                           ins_eof,

  input  logic [NUM_BANKS-1:0]           bank_afull
);

  logic                              issue_afull;
  logic [NUM_BANKS-1:0]              lane_valid;
  logic [NUM_BANKS-1:0][7:0]         lane_row_address;
  logic [NUM_BANKS-1:0][2:0]         lane_row_offset;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_column;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_bin_offset;
  logic [NUM_BANKS-1:0][2:0]         lane_bin_step;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_start;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_width;
  logic [NUM_BANKS-1:0][ID_W-1:0]    lane_parent;
  logic                              group_eof;
  logic [NUM_BANKS-1:0]              bin_valid;
  slot_bin_t [NUM_BANKS-1:0]         bin;
  logic [NUM_BANKS-1:0]              issue_valid;
  slot_bin_t [NUM_BANKS-1:0]         issue_bin;
  logic                              issue_eof;
  logic                              expander_busy;
  logic [NUM_BANKS-1:0]              lane_busy;
  logic                              issue_busy;
  logic                              crossbar_busy;

  // ------------------------------------------------------------------------
  // Expander
  // ------------------------------------------------------------------------
  frb_expander #(
    .NUM_BANKS (NUM_BANKS)
  ) u_expander (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .test_valid       (test_valid),
    .test_item        (test_item),
    .exp_afull        (exp_afull),
    .issue_afull      (issue_afull),
    .lane_valid       (lane_valid),
    .lane_row_address (lane_row_address),
    .lane_row_offset  (lane_row_offset),
    .lane_column      (lane_column),
    .lane_bin_offset  (lane_bin_offset),
    .lane_bin_step    (lane_bin_step),
    .lane_gap_start   (lane_gap_start),
    .lane_gap_width   (lane_gap_width),
    .lane_parent      (lane_parent),
    .group_eof        (group_eof),
    .busy             (expander_busy)
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_lane
    frb_lane #(
      .NUM_BANKS (NUM_BANKS)
    ) u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .rst_n          (rst_n),
      .desc_we        (desc_we),
      .desc_addr      (desc_addr),
      .desc_wdata     (desc_wdata),
      .in_valid       (lane_valid[k]),
      .in_row_address (lane_row_address[k]),
      .in_row_offset  (lane_row_offset[k]),
      .in_column      (lane_column[k]),
      .in_bin_offset  (lane_bin_offset[k]),
      .in_bin_step    (lane_bin_step[k]),
      .in_gap_start   (lane_gap_start[k]),
      .in_gap_width   (lane_gap_width[k]),
      .in_parent      (lane_parent[k]),
      .out_valid      (bin_valid[k]),
      .out_bin        (bin[k]),
      .busy           (lane_busy[k])
    );
  end

  // ------------------------------------------------------------------------
  // Group end-of-frame marker beside the lanes
  // ------------------------------------------------------------------------
  logic eof_column;
  logic eof_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eof_column <= 1'b0;
      eof_slot   <= 1'b0;
    end else begin
      eof_column <= group_eof;
      eof_slot   <= eof_column;
    end
  end

  // ------------------------------------------------------------------------
  // Issue and crossbar
  // ------------------------------------------------------------------------
  frb_issue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_issue (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .bin_valid   (bin_valid),
    .bin         (bin),
    .bin_eof     (eof_slot),
    .bank_afull  (bank_afull),
    .issue_afull (issue_afull),
    .issue_valid (issue_valid),
    .issue_bin   (issue_bin),
    .issue_eof   (issue_eof),
    .busy        (issue_busy)
  );

  frb_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_bin   (issue_bin),
    .issue_eof   (issue_eof),
    .ins_valid   (ins_valid),
    .ins_index   (ins_index),
    .ins_parent  (ins_parent),
    .ins_eof     (ins_eof),
    .busy        (crossbar_busy)
  );

  // ------------------------------------------------------------------------
  // Idle flag
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      exp_idle <= 1'b1;
    else
      exp_idle <= !(test_valid || expander_busy || lane_busy != 0 || eof_column || eof_slot
                    || issue_busy || crossbar_busy);
  end

endmodule
