// ===========================================================================
// frb_frame_ctrl.sv : frame states, packet routing and trailer
// ===========================================================================

module frb_frame_ctrl #(
  parameter int NUM_BANKS = 5
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst_n,

  input  logic                        head_valid,
  input  logic [frb_pkg::PRIM_W-1:0]  head_data,
  output logic                        head_pop,
  output logic                        port_release,

  output logic                        item_valid,
  output frb_pkg::prim_item_t         item,
  input  logic                        exp_afull,
  input  logic                        exp_idle,

  output logic                        config_load,
  output logic                        build_start,
  input  logic                        build_done,
  input  logic                        build_rejected,
  input  logic [frb_pkg::SLOT_W:0]    build_slots,

  input  logic [NUM_BANKS-1:0]        bank_sweep_done,
  input  logic                        gather_empty,
  output logic                        trailer_valid,
  output frb_pkg::chunk_word_t        trailer_word,
  input  logic                        trailer_accept,
  input  logic                        trailer_taken
);

  import frb_pkg::*;

  // gather_empty and the last chunks of a sweep may lag the sweep pulses by
  // a cycle or two, so the trailer waits this many cycles after the last one
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [2:0] {
    UNCONFIGURED,
    BUILDING,
    IN_FRAME,
    DRAINING,
    OFFERING,
    SENDING
  } state_t;

  state_t                state;
  state_t                state_next;

  logic [3:0]            head_type;
  logic                  head_primitive;
  logic                  head_config;
  logic                  head_eof;
  logic                  frame_ends;
  logic                  trailer_done;

  logic [NUM_BANKS-1:0]  swept;
  logic [1:0]            settle_count;
  logic                  all_swept;

  logic [ID_W-1:0]       last_id;
  logic [ID_W-1:0]       primitive_count;
  logic [SLOT_W:0]       frame_slots;
  logic                  no_configuration;
  logic                  config_rejected;
  logic                  ended_by_config;
  logic                  count_load;
  logic                  count_clk;
  logic                  status_load;
  logic                  status_clk;

  // ------------------------------------------------------------------------
  // Head decode
  // ------------------------------------------------------------------------
  assign head_type      = head_data[PRIM_W-1 -: 4];
  assign head_primitive = head_type == TYPE_PRIM;
  assign head_config    = head_type == TYPE_CONFIG;
  assign head_eof       = head_type == TYPE_EOF;

  // ------------------------------------------------------------------------
  // Routing
  // ------------------------------------------------------------------------
  // In a frame every packet goes to the ring tester, an end of frame or a
  // configuration as the EOF marker. Unconfigured, primitives are dropped.
  always_comb begin
    head_pop    = 1'b0;
    item_valid  = 1'b0;
    config_load = 1'b0;
    case (state)
      UNCONFIGURED: begin
        head_pop    = head_valid & (~head_config | exp_idle);
        config_load = head_valid & head_config & exp_idle;
      end
      IN_FRAME: begin
        head_pop    = head_valid & ~exp_afull;
        item_valid  = head_valid & ~exp_afull;
        config_load = head_valid & ~exp_afull & head_config;
      end
      default: begin
      end
    endcase
  end

  assign item.eof    = ~head_primitive;
  assign item.xmin   = head_data[14:0];
  assign item.ymin   = head_data[29:15];
  assign item.xmax   = head_data[44:30];
  assign item.ymax   = head_data[59:45];
  assign item.parent = head_data[91:76];

  assign frame_ends = head_pop & (head_config | head_eof);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  assign all_swept    = &swept;
  assign trailer_done = trailer_taken & (state == SENDING |
                                         (state == OFFERING & trailer_accept));

  always_comb begin
    state_next = state;
    case (state)
      UNCONFIGURED: begin
        if (head_pop & head_config) begin
          state_next = BUILDING;
        end else if (head_pop & head_eof) begin
          state_next = DRAINING;
        end
      end
      BUILDING: begin
        if (build_done) begin
          state_next = build_rejected ? UNCONFIGURED : IN_FRAME;
        end
      end
      IN_FRAME: begin
        if (frame_ends) begin
          state_next = DRAINING;
        end
      end
      DRAINING: begin
        if (all_swept & settle_count == 2'(SETTLE_CYCLES) & gather_empty & exp_idle) begin
          state_next = OFFERING;
        end
      end
      OFFERING: begin
        if (trailer_accept) begin
          state_next = SENDING;
        end
      end
      SENDING: begin
      end
      default: begin
        state_next = UNCONFIGURED;
      end
    endcase

    if (trailer_done) begin
      if (ended_by_config) begin
        state_next = BUILDING;
      end else begin
        state_next = no_configuration ? UNCONFIGURED : IN_FRAME;
      end
    end
  end

  assign port_release = (state == BUILDING & build_done) |
                        (trailer_done & ~ended_by_config);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= UNCONFIGURED;
      trailer_valid <= 1'b0;
      build_start   <= 1'b0;
    end else begin
      state         <= state_next;
      trailer_valid <= state_next == OFFERING;
      build_start   <= (state == UNCONFIGURED & head_pop & head_config) |
                       (trailer_done & ended_by_config);
    end
  end

  // ------------------------------------------------------------------------
  // Sweep collection
  // ------------------------------------------------------------------------
  // Unconfigured, nothing was binned, so no sweep is awaited.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept        <= '0;
      settle_count <= '0;
    end else begin
      if (state == DRAINING) begin
        swept <= swept | bank_sweep_done;
      end else if (state == UNCONFIGURED) begin
        swept <= '1;
      end else begin
        swept <= '0;
      end

      if (state == DRAINING & all_swept) begin
        if (settle_count != 2'(SETTLE_CYCLES)) begin
          settle_count <= settle_count + 2'd1;
        end
      end else begin
        settle_count <= '0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame counts and status
  // ------------------------------------------------------------------------
  // Both gates stay open during reset so that the reset values load.
  assign count_load  = ~rst_n | trailer_done | (head_pop & head_primitive);
  assign status_load = ~rst_n | (state == BUILDING & build_done);

  frb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  frb_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n | trailer_done) begin
      last_id         <= '0;
      primitive_count <= '0;
    end else begin
      last_id         <= head_data[75:60];
      primitive_count <= primitive_count + 16'd1;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      frame_slots      <= '0;
      no_configuration <= 1'b1;
      config_rejected  <= 1'b0;
    end else begin
      frame_slots      <= build_rejected ? '0 : build_slots;
      no_configuration <= build_rejected;
      config_rejected  <= build_rejected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_by_config <= 1'b0;
    end else if (state == IN_FRAME & head_pop & head_config) begin
      ended_by_config <= 1'b1;
    end else if (trailer_done) begin
      ended_by_config <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Trailer word
  // ------------------------------------------------------------------------
  assign trailer_word.occupied      = 1'b1;
  assign trailer_word.reserved      = 1'b0;
  assign trailer_word.kind          = KIND_TRAILER;
  assign trailer_word.count         = '0;
  assign trailer_word.slot          = '0;
  assign trailer_word.entries[15:0]  = last_id;
  assign trailer_word.entries[31:16] = primitive_count;
  assign trailer_word.entries[42:32] = frame_slots;
  assign trailer_word.entries[43]    = 1'b0;
  assign trailer_word.entries[44]    = no_configuration;
  assign trailer_word.entries[45]    = config_rejected;
  assign trailer_word.entries[46]    = ended_by_config;
  assign trailer_word.entries[63:47] = '0;

endmodule
