// ===========================================================================
// frb_desc_builder.sv : ring rectangles, slot count and row descriptors
// ===========================================================================

module frb_desc_builder #(
  parameter int NUM_BANKS = 5
) (
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic                                        rst_n,

  input  logic                                        config_load,
  input  logic [57:0]                                 config_data,
  input  logic                                        build_start,
  output logic                                        build_done,
  output logic                                        build_rejected,
  output logic [frb_pkg::SLOT_W:0]                    build_slots,

  output logic                                        desc_we,
  output logic [frb_pkg::DESC_ADDR_W-1:0]             desc_addr,
  output logic [frb_pkg::DESC_W-1:0]                  desc_wdata,

  output frb_pkg::ring_rect_t [2:0]                   ring_rect,
  output logic [2:0][frb_pkg::BIN_W-1:0]              ring_last_col,
  output logic [2:0][frb_pkg::BIN_W-1:0]              ring_last_row,
  output logic [1:0][frb_pkg::BIN_W-1:0]              finer_first_col,
  output logic [1:0][frb_pkg::BIN_W-1:0]              finer_first_row,
  output logic [1:0][frb_pkg::BIN_W:0]                finer_last_col,
  output logic [1:0][frb_pkg::BIN_W:0]                finer_last_row
);

  import frb_pkg::*;

  // setup stages between build_start and the first row
  localparam int SETUP_STAGES = 5;

  // a row holds at most 128 bins
  localparam int DIV_W = $clog2(128 / NUM_BANKS + 1);

  // ring index 1 is the middle ring and 2 the inner ring in the arrays below
  localparam int MIDDLE = 1;
  localparam int INNER  = 2;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    WALK
  } state_t;

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------
  logic        config_clk;
  logic [4:0]  width_m1;
  logic [4:0]  height_m1;
  logic [11:0] gaze_x;
  logic [11:0] gaze_y;
  logic [11:0] inner_half;
  logic [11:0] half_middle;

  frb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    width_m1    <= config_data[4:0];
    height_m1   <= config_data[9:5];
    gaze_x      <= config_data[21:10];
    gaze_y      <= config_data[33:22];
    inner_half  <= config_data[45:34];
    half_middle <= (config_data[57:46] > config_data[45:34]) ?
                   config_data[57:46] : config_data[45:34];
  end

  // ------------------------------------------------------------------------
  // Build sequence
  // ------------------------------------------------------------------------
  state_t     state;
  logic [2:0] setup_count;
  logic       walk_start;
  logic       walk_end;
  logic       geometry_enable;
  logic       geometry_clk;

  assign walk_start      = state == SETUP & setup_count == 3'(SETUP_STAGES - 1);
  assign geometry_enable = build_start | state == SETUP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      setup_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (build_start) begin
            state       <= SETUP;
            setup_count <= 3'd1;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 3'd1;
          if (walk_start) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Every setup stage below reloads while the build is in SETUP. The
  // configuration does not change then, so each stage is final once the
  // stages ahead of it are.
  frb_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (geometry_enable),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  // ------------------------------------------------------------------------
  // Stage 1: snapped edges in bins, before clipping
  // ------------------------------------------------------------------------
  // index 0 of these arrays is x, index 1 is y
  logic [1:0][11:0]       gaze;
  logic [2:1][11:0]       half;
  logic [2:1][1:0][7:0]   low_bin;
  logic [2:1][1:0][8:0]   high_bin;

  assign gaze[0]      = gaze_x;
  assign gaze[1]      = gaze_y;
  assign half[MIDDLE] = half_middle;
  assign half[INNER]  = inner_half;

  always_ff @(posedge geometry_clk) begin
    for (int ring = MIDDLE; ring <= INNER; ring++) begin
      for (int axis = 0; axis < 2; axis++) begin
        low_bin[ring][axis]  <= snap_low(gaze[axis], half[ring], ring == INNER);
        high_bin[ring][axis] <= snap_high(gaze[axis], half[ring], ring == INNER);
      end
    end
  end

  // floor of (gaze - half) on the ring's grid, in bins, signed
  function automatic logic [7:0] snap_low(input logic [11:0] g, input logic [11:0] h,
                                          input logic inner);
    logic signed [12:0] edge_pixel;
    edge_pixel = $signed({1'b0, g}) - $signed({1'b0, h});
    if (inner) begin
      snap_low = 8'(edge_pixel >>> 5);
    end else begin
      snap_low = 8'(edge_pixel >>> 6);
    end
  endfunction

  // ceiling of (gaze + half) on the ring's grid, in bins
  function automatic logic [8:0] snap_high(input logic [11:0] g, input logic [11:0] h,
                                           input logic inner);
    logic [12:0] edge_pixel;
    edge_pixel = {1'b0, g} + {1'b0, h};
    if (inner) begin
      snap_high = 9'(edge_pixel[12:5]) + 9'(|edge_pixel[4:0]);
    end else begin
      snap_high = 9'(edge_pixel[12:6]) + 9'(|edge_pixel[5:0]);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Stage 2: clipped to the screen
  // ------------------------------------------------------------------------
  logic [2:1][1:0][8:0]   screen_bins;
  logic [2:1][1:0][6:0]   first_bin;
  logic [2:1][1:0][7:0]   end_bin;

  // screen size in bins of the ring's grid
  function automatic logic [8:0] screen_limit(input logic [4:0] size_m1, input logic inner);
    logic [5:0] outer_bins;
    outer_bins = {1'b0, size_m1} + 6'd1;
    screen_limit = inner ? {1'b0, outer_bins, 2'b00} : {2'b00, outer_bins, 1'b0};
  endfunction

  always_comb begin
    for (int ring = MIDDLE; ring <= INNER; ring++) begin
      screen_bins[ring][0] = screen_limit(width_m1, ring == INNER);
      screen_bins[ring][1] = screen_limit(height_m1, ring == INNER);
    end
  end

  always_ff @(posedge geometry_clk) begin
    for (int ring = MIDDLE; ring <= INNER; ring++) begin
      for (int axis = 0; axis < 2; axis++) begin
        first_bin[ring][axis] <= low_bin[ring][axis][7] ? 7'd0 : low_bin[ring][axis][6:0];
        end_bin[ring][axis]   <= (high_bin[ring][axis] > screen_bins[ring][axis]) ?
                                 screen_bins[ring][axis][7:0] : high_bin[ring][axis][7:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: ring validity, last bins, finer bounds and row widths
  // ------------------------------------------------------------------------
  // finer_first and finer_last bound, on a coarse ring's grid, the bins that
  // lie wholly inside the next finer ring. finer_last is signed and may be -1.
  logic [2:1]             ring_valid;
  logic [2:1][1:0][6:0]   last_bin;
  logic [1:0][1:0][6:0]   finer_first;
  logic [1:0][1:0][6:0]   finer_last;
  logic [2:0][7:0]        width_full;

  always_ff @(posedge geometry_clk) begin
    for (int ring = MIDDLE; ring <= INNER; ring++) begin
      ring_valid[ring] <= (half[ring] != '0) &
                          ({1'b0, first_bin[ring][0]} < end_bin[ring][0]) &
                          ({1'b0, first_bin[ring][1]} < end_bin[ring][1]);
      for (int axis = 0; axis < 2; axis++) begin
        last_bin[ring][axis] <= 7'(end_bin[ring][axis] - 8'd1);
      end
    end

    for (int ring = 0; ring <= MIDDLE; ring++) begin
      for (int axis = 0; axis < 2; axis++) begin
        finer_first[ring][axis] <= 7'(({1'b0, first_bin[ring+1][axis]} + 8'd1) >> 1);
        finer_last[ring][axis]  <= 7'(end_bin[ring+1][axis][7:1] - 7'd1);
      end
    end

    width_full[0]      <= {3'b000, width_m1} + 8'd1;
    width_full[MIDDLE] <= end_bin[MIDDLE][0] - {1'b0, first_bin[MIDDLE][0]};
    width_full[INNER]  <= end_bin[INNER][0] - {1'b0, first_bin[INNER][0]};
  end

  // ------------------------------------------------------------------------
  // Stage 4: hole widths
  // ------------------------------------------------------------------------
  logic [1:0][6:0] hole_width;
  logic [1:0][7:0] width_hole;
  logic [1:0][7:0] finer_span;

  always_comb begin
    for (int ring = 0; ring <= MIDDLE; ring++) begin
      finer_span[ring] = {finer_last[ring][0][6], finer_last[ring][0]} - {1'b0, finer_first[ring][0]} + 8'd1;
    end
  end

  always_ff @(posedge geometry_clk) begin
    for (int ring = 0; ring <= MIDDLE; ring++) begin
      if (ring_valid[ring+1] & ($signed({finer_last[ring][0][6], finer_last[ring][0]}) >= $signed({1'b0, finer_first[ring][0]}))) begin
        hole_width[ring] <= finer_span[ring][6:0];
        width_hole[ring] <= width_full[ring] - finer_span[ring];
      end else begin
        hole_width[ring] <= '0;
        width_hole[ring] <= width_full[ring];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 5: row widths split by the bank count
  // ------------------------------------------------------------------------
  // Index 0 to 2 hold the full rows of each ring, 3 and 4 the rows with a hole
  // in the outer and middle rings.
  logic [4:0][7:0] width_any;
  logic [4:0][DIV_W-1:0] width_div;
  logic [4:0][2:0] width_mod;

  assign width_any[0] = width_full[0];
  assign width_any[1] = width_full[MIDDLE];
  assign width_any[2] = width_full[INNER];
  assign width_any[3] = width_hole[0];
  assign width_any[4] = width_hole[MIDDLE];

  always_ff @(posedge geometry_clk) begin
    for (int i = 0; i < 5; i++) begin
      width_div[i] <= DIV_W'(width_any[i] / 8'(NUM_BANKS));
      width_mod[i] <= 3'(width_any[i] % 8'(NUM_BANKS));
    end
  end

  // ------------------------------------------------------------------------
  // Ring outputs
  // ------------------------------------------------------------------------
  assign ring_rect[0].valid = 1'b1;
  assign ring_rect[0].x0    = '0;
  assign ring_rect[0].x1    = PIX_W'(width_full[0]) << 7;
  assign ring_rect[0].y0    = '0;
  assign ring_rect[0].y1    = ({8'd0, height_m1} + 13'd1) << 7;

  assign ring_rect[MIDDLE].valid = ring_valid[MIDDLE];
  assign ring_rect[MIDDLE].x0    = PIX_W'(first_bin[MIDDLE][0]) << 6;
  assign ring_rect[MIDDLE].x1    = PIX_W'(end_bin[MIDDLE][0]) << 6;
  assign ring_rect[MIDDLE].y0    = PIX_W'(first_bin[MIDDLE][1]) << 6;
  assign ring_rect[MIDDLE].y1    = PIX_W'(end_bin[MIDDLE][1]) << 6;

  assign ring_rect[INNER].valid = ring_valid[INNER];
  assign ring_rect[INNER].x0    = PIX_W'(first_bin[INNER][0]) << 5;
  assign ring_rect[INNER].x1    = PIX_W'(end_bin[INNER][0]) << 5;
  assign ring_rect[INNER].y0    = PIX_W'(first_bin[INNER][1]) << 5;
  assign ring_rect[INNER].y1    = PIX_W'(end_bin[INNER][1]) << 5;

  assign ring_last_col[0] = {2'b00, width_m1};
  assign ring_last_row[0] = {2'b00, height_m1};

  for (genvar ring = MIDDLE; ring <= INNER; ring++) begin : g_last
    assign ring_last_col[ring] = last_bin[ring][0];
    assign ring_last_row[ring] = last_bin[ring][1];
  end

  for (genvar ring = 0; ring <= MIDDLE; ring++) begin : g_finer
    assign finer_first_col[ring] = finer_first[ring][0];
    assign finer_first_row[ring] = finer_first[ring][1];
    assign finer_last_col[ring]  = {finer_last[ring][0][6], finer_last[ring][0]};
    assign finer_last_row[ring]  = {finer_last[ring][1][6], finer_last[ring][1]};
  end

  // ------------------------------------------------------------------------
  // Row walk
  // ------------------------------------------------------------------------
  // One row a cycle: outer rows, then middle, then inner. Each row picks the
  // precomputed width of a full row or of a row with a hole.
  logic [1:0]      ring;
  logic [6:0]      row;
  logic            pointer_enable;
  logic            pointer_clk;

  logic            hole_row;
  logic [2:0]      width_select;
  logic            last_row;
  logic [6:0]      ring_last;
  logic [7:0]      select_width;
  logic [DIV_W-1:0] select_div;
  logic [2:0]      select_mod;
  logic            next_ring_valid;
  logic [6:0]      ring_first_col;
  logic [6:0]      next_first_row;
  logic [7:0]      ring_base;

  logic            row_valid;
  logic            row_final;
  logic [7:0]      row_addr;
  logic [6:0]      row_hole_width;
  logic [6:0]      row_hole_first;
  logic [6:0]      row_first_col;
  logic [7:0]      row_width;
  logic [DIV_W-1:0] row_div;
  logic [2:0]      row_mod;

  always_comb begin
    hole_row = 1'b0;
    if (ring != 2'(INNER)) begin
      hole_row = (hole_width[ring[0]] != '0) &
                 ($signed({1'b0, row}) >= $signed({1'b0, finer_first[ring[0]][1]})) &
                 ($signed({1'b0, row}) <= $signed({finer_last[ring[0]][1][6], finer_last[ring[0]][1]}));
    end
    width_select = hole_row ? 3'd3 + {2'b00, ring[0]} : {1'b0, ring};

    case (ring)
      2'd0: begin
        ring_first_col  = '0;
        ring_last       = ring_last_row[0];
        ring_base       = 8'(DESC_BASE_OUTER);
        next_ring_valid = ring_valid[MIDDLE];
        next_first_row  = first_bin[MIDDLE][1];
      end
      2'd1: begin
        ring_first_col  = first_bin[MIDDLE][0];
        ring_last       = ring_last_row[MIDDLE];
        ring_base       = 8'(DESC_BASE_MIDDLE);
        next_ring_valid = ring_valid[INNER];
        next_first_row  = first_bin[INNER][1];
      end
      default: begin
        ring_first_col  = first_bin[INNER][0];
        ring_last       = ring_last_row[INNER];
        ring_base       = 8'(DESC_BASE_INNER);
        next_ring_valid = 1'b0;
        next_first_row  = '0;
      end
    endcase
    last_row = row == ring_last;

    case (width_select)
      3'd0: begin
        select_width = width_any[0];
        select_div   = width_div[0];
        select_mod   = width_mod[0];
      end
      3'd1: begin
        select_width = width_any[1];
        select_div   = width_div[1];
        select_mod   = width_mod[1];
      end
      3'd2: begin
        select_width = width_any[2];
        select_div   = width_div[2];
        select_mod   = width_mod[2];
      end
      3'd3: begin
        select_width = width_any[3];
        select_div   = width_div[3];
        select_mod   = width_mod[3];
      end
      default: begin
        select_width = width_any[4];
        select_div   = width_div[4];
        select_mod   = width_mod[4];
      end
    endcase
    walk_end = state == WALK & last_row & ~next_ring_valid;
  end

  assign pointer_enable = walk_start | state == WALK;

  frb_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (walk_start) begin
      ring <= '0;
      row  <= '0;
    end else if (last_row) begin
      ring <= ring + 2'd1;
      row  <= next_first_row;
    end else begin
      row  <= row + 7'd1;
    end

    row_final      <= walk_end;
    row_addr       <= ring_base + {1'b0, row};
    row_hole_width <= hole_row ? hole_width[ring[0]] : '0;
    row_hole_first <= ring == 2'(INNER) ? '0 : finer_first[ring[0]][0];
    row_first_col  <= ring_first_col;
    row_width      <= select_width;
    row_div        <= select_div;
    row_mod        <= select_mod;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= state == WALK;
    end
  end

  // ------------------------------------------------------------------------
  // Slot count
  // ------------------------------------------------------------------------
  // The running count is kept both in binary and as quotient and remainder
  // by the bank count. Once over the limit the count holds.
  logic [SLOT_W:0] slot_count;
  logic            over_limit;
  logic [7:0]      base_div;
  logic [2:0]      base_mod;
  logic            count_enable;
  logic            count_clk;

  logic [SLOT_W:0] slot_sum;
  logic            sum_over;
  logic [3:0]      mod_sum;
  logic            mod_wrap;

  assign slot_sum = slot_count + (SLOT_W + 1)'(row_width);
  assign sum_over = slot_sum > (SLOT_W + 1)'(MAX_SLOTS);
  assign mod_sum  = {1'b0, base_mod} + {1'b0, row_mod};
  assign mod_wrap = mod_sum >= 4'(NUM_BANKS);

  assign count_enable = walk_start | row_valid;

  frb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (walk_start) begin
      slot_count <= '0;
      over_limit <= 1'b0;
      base_div   <= '0;
      base_mod   <= '0;
    end else begin
      if (!over_limit) begin
        slot_count <= slot_sum;
      end
      over_limit <= over_limit | sum_over;
      base_div   <= base_div + 8'(row_div) + 8'(mod_wrap);
      base_mod   <= mod_wrap ? 3'(mod_sum - 4'(NUM_BANKS)) : mod_sum[2:0];
      if (row_final) begin
        build_rejected <= over_limit | sum_over;
        build_slots    <= slot_sum;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Descriptor write
  // ------------------------------------------------------------------------
  // The unused upper half of the descriptor is tied to zero, not registered.
  desc_t             descriptor;

  localparam int USED_W = DESC_W - $bits(descriptor.zero);

  logic              descriptor_clk;
  logic [USED_W-1:0] descriptor_used;

  assign descriptor.zero       = '0;
  assign descriptor.hole_width = row_hole_width;
  assign descriptor.hole_first = row_hole_first;
  assign descriptor.first_col  = row_first_col;
  assign descriptor.base_mod   = base_mod;
  assign descriptor.base_div   = base_div;

  frb_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    desc_addr       <= row_addr;
    descriptor_used <= descriptor[USED_W-1:0];
  end

  assign desc_wdata = {descriptor.zero, descriptor_used};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_we    <= 1'b0;
      build_done <= 1'b0;
    end else begin
      desc_we    <= row_valid;
      build_done <= row_valid & row_final;
    end
  end

endmodule
