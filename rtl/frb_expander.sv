// ===========================================================================
// frb_expander.sv : primitives to NUM_BANKS bins a cycle
// ===========================================================================

module frb_expander
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              rst_n,

  input  logic                              test_valid,
  input  tested_t                           test_item,
  output logic                              exp_afull,

  input  logic                              issue_afull,
  output logic [NUM_BANKS-1:0]              lane_valid,
  output logic [NUM_BANKS-1:0][7:0]         lane_row_address,
  output logic [NUM_BANKS-1:0][2:0]         lane_row_offset,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_column,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_bin_offset,
  output logic [NUM_BANKS-1:0][2:0]         lane_bin_step,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_start,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_width,
  output logic [NUM_BANKS-1:0][ID_W-1:0]    lane_parent,
  output logic                              group_eof,

  output logic                              busy
);

  logic                              run_room;
  logic [NUM_BANKS-1:0]              run_valid;
  logic [NUM_BANKS-1:0]              run_eof;
  logic [NUM_BANKS-1:0][7:0]         run_row_address;
  logic [NUM_BANKS-1:0][2:0]         run_row_offset;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   run_column;
  logic [NUM_BANKS-1:0][7:0]         run_length;
  logic [NUM_BANKS-1:0][NUM_BANKS:0] run_length_above;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   run_gap_start;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   run_gap_width;
  logic [NUM_BANKS-1:0][ID_W-1:0]    run_parent;
  logic                              row_busy;
  logic                              packer_busy;

  // ------------------------------------------------------------------------
  // Row stage
  // ------------------------------------------------------------------------
  frb_row_stage #(
    .NUM_BANKS (NUM_BANKS)
  ) u_row_stage (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .test_valid       (test_valid),
    .test_item        (test_item),
    .exp_afull        (exp_afull),
    .run_room         (run_room),
    .run_valid        (run_valid),
    .run_eof          (run_eof),
    .run_row_address  (run_row_address),
    .run_row_offset   (run_row_offset),
    .run_column       (run_column),
    .run_length       (run_length),
    .run_length_above (run_length_above),
    .run_gap_start    (run_gap_start),
    .run_gap_width    (run_gap_width),
    .run_parent       (run_parent),
    .busy             (row_busy)
  );

  // ------------------------------------------------------------------------
  // Run queue and packer
  // ------------------------------------------------------------------------
  frb_packer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_packer (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .run_valid        (run_valid),
    .run_eof          (run_eof),
    .run_row_address  (run_row_address),
    .run_row_offset   (run_row_offset),
    .run_column       (run_column),
    .run_length       (run_length),
    .run_length_above (run_length_above),
    .run_gap_start    (run_gap_start),
    .run_gap_width    (run_gap_width),
    .run_parent       (run_parent),
    .run_room         (run_room),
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
    .busy             (packer_busy)
  );

  assign busy = row_busy || packer_busy;

endmodule
