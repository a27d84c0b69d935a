// ===========================================================================
// frb_crossbar.sv : issued bins steered to their banks
// ===========================================================================

module frb_crossbar
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,

  input  logic [NUM_BANKS-1:0]                issue_valid,
  input  slot_bin_t [NUM_BANKS-1:0]           issue_bin,
  input  logic                                issue_eof,

  output logic [NUM_BANKS-1:0]                ins_valid,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]   ins_index,
  output logic [NUM_BANKS-1:0][ID_W-1:0]      ins_parent,
  output logic                                ins_eof,

  output logic                                busy
);

  // ------------------------------------------------------------------------
  // Steering, at most one issued bin a bank
  // ------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]              station_valid;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] station_index;
  logic [NUM_BANKS-1:0][ID_W-1:0]    station_parent;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      station_valid[b]  = 1'b0;
      station_index[b]  = '0;
      station_parent[b] = '0;
      for (int i = 0; i < NUM_BANKS; i++) begin
        logic hit;
        hit               = issue_valid[i] && issue_bin[i].bank == 3'(b);
        station_valid[b]  = station_valid[b] | hit;
        station_index[b]  = station_index[b] | (hit ? issue_bin[i].index : '0);
        station_parent[b] = station_parent[b] | (hit ? issue_bin[i].parent : '0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Station registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= '0;
      ins_eof   <= 1'b0;
    end else begin
      ins_valid <= station_valid;
      ins_eof   <= issue_eof;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_station
    logic station_clk;

    frb_clock_gate u_gate (
      .clk         (clk),
      .enable      (station_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    logic [INDEX_W-1:0] index_held;
    logic [ID_W-1:0]    parent_held;

    always_ff @(posedge station_clk) begin
      index_held  <= station_index[b];
      parent_held <= station_parent[b];
    end

    assign ins_index[b]  = index_held;
    assign ins_parent[b] = parent_held;
  end

  assign busy = ins_valid != 0 || ins_eof;

endmodule
