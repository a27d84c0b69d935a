// ===========================================================================
// frb_input_port.sv : primitive port queue and registered ready
// ===========================================================================

module frb_input_port #(
  parameter int NUM_BANKS = 5,
  parameter int DEPTH     = 2
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,

  input  logic                       prim_valid,
  input  logic [frb_pkg::PRIM_W-1:0] prim_data,
  output logic                       prim_ready,

  input  logic [NUM_BANKS-1:0]       bank_ready,
  input  logic                       port_release,

  output logic                       head_valid,
  output logic [frb_pkg::PRIM_W-1:0] head_data,
  input  logic                       head_pop
);

  import frb_pkg::*;

  logic [PRIM_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  shifted_valid;
  logic [DEPTH-1:0]  first_free;
  logic [DEPTH-1:0]  write_here;
  logic [DEPTH-1:0]  entry_load;
  logic [DEPTH-1:0]  entry_valid_next;

  logic [3:0]        incoming_type;
  logic              accept;
  logic              push;
  logic              closing;
  logic              closed;
  logic              closed_next;
  logic              banks_ready;

  // ------------------------------------------------------------------------
  // Incoming packet
  // ------------------------------------------------------------------------
  // Reserved types are taken at the port and never enter the queue.
  assign incoming_type = prim_data[PRIM_W-1 -: 4];
  assign accept        = prim_valid & prim_ready;
  assign push          = accept & ((incoming_type == TYPE_PRIM) |
                                   (incoming_type == TYPE_CONFIG) |
                                   (incoming_type == TYPE_EOF));
  assign closing       = accept & ((incoming_type == TYPE_CONFIG) |
                                   (incoming_type == TYPE_EOF));

  // ------------------------------------------------------------------------
  // Queue control
  // ------------------------------------------------------------------------
  // The queue shifts toward entry 0 on a pop, so the head is always entry 0
  // and comes straight from flops into the ring tester.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        shifted_valid[i] = entry_valid[i] & ~head_pop;
      end else begin
        shifted_valid[i] = head_pop ? entry_valid[i+1] : entry_valid[i];
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        first_free[i] = ~shifted_valid[i];
      end else begin
        first_free[i] = ~shifted_valid[i] & shifted_valid[i-1];
      end
    end

    write_here = first_free & {DEPTH{push}};

    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        entry_load[i] = write_here[i];
      end else begin
        entry_load[i] = write_here[i] | (head_pop & entry_valid[i+1]);
      end
    end

    entry_valid_next = shifted_valid | write_here;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // ------------------------------------------------------------------------
  // Queue storage
  // ------------------------------------------------------------------------
  // The data select uses only the queue state, so the late packet type and
  // prim_valid reach the clock gate enables alone. An entry that is first
  // free after the pop never takes the shift from the entry above it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [PRIM_W-1:0] stored;

    frb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        stored <= prim_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        stored <= first_free[i] ? prim_data : entry[i+1];
      end
    end

    assign entry[i] = stored;
  end

  assign head_valid = entry_valid[0];
  assign head_data  = entry[0];

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------
  // The port closes at the edge that accepts an end of frame or a
  // configuration, and the frame control reopens it with port_release.
  assign closed_next = closing | (closed & ~port_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
      closed      <= 1'b0;
      prim_ready  <= 1'b0;
    end else begin
      banks_ready <= &bank_ready;
      closed      <= closed_next;
      prim_ready  <= banks_ready & ~closed_next & ~entry_valid_next[DEPTH-1];
    end
  end

endmodule
