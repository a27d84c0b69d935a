// ===========================================================================
// frb_ring_tester.sv : box to bin ranges and skip rectangles
// ===========================================================================

module frb_ring_tester (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              rst_n,

  input  logic                              item_valid,
  input  frb_pkg::prim_item_t               item,

  input  frb_pkg::ring_rect_t [2:0]         ring_rect,
  input  logic [2:0][frb_pkg::BIN_W-1:0]    ring_last_col,
  input  logic [2:0][frb_pkg::BIN_W-1:0]    ring_last_row,
  input  logic [1:0][frb_pkg::BIN_W-1:0]    finer_first_col,
  input  logic [1:0][frb_pkg::BIN_W-1:0]    finer_first_row,
  input  logic [1:0][frb_pkg::BIN_W:0]      finer_last_col,
  input  logic [1:0][frb_pkg::BIN_W:0]      finer_last_row,

  output logic                              test_valid,
  output frb_pkg::tested_t                  test_item
);

  import frb_pkg::*;

  // ------------------------------------------------------------------------
  // Box against each ring edge
  // ------------------------------------------------------------------------
  // Ring r has bins of 128 >> r pixels. The start and end comparisons of
  // ring r + 1 also decide the skip range of ring r.
  logic signed [COORD_W:0] xmin;
  logic signed [COORD_W:0] ymin;
  logic signed [COORD_W:0] xmax;
  logic signed [COORD_W:0] ymax;

  logic [2:0] xmin_inside;
  logic [2:0] ymin_inside;
  logic [2:0] xmax_inside;
  logic [2:0] ymax_inside;
  logic [2:0] xmin_before_end;
  logic [2:0] ymin_before_end;
  logic [2:0] xmax_after_start;
  logic [2:0] ymax_after_start;
  logic       box_empty;

  assign xmin = {item.xmin[COORD_W-1], item.xmin};
  assign ymin = {item.ymin[COORD_W-1], item.ymin};
  assign xmax = {item.xmax[COORD_W-1], item.xmax};
  assign ymax = {item.ymax[COORD_W-1], item.ymax};

  assign box_empty = (xmax < xmin) | (ymax < ymin);

  always_comb begin
    for (int ring = 0; ring < 3; ring++) begin
      xmin_inside[ring]      = xmin >= $signed({3'b000, ring_rect[ring].x0});
      ymin_inside[ring]      = ymin >= $signed({3'b000, ring_rect[ring].y0});
      xmax_inside[ring]      = xmax <  $signed({3'b000, ring_rect[ring].x1});
      ymax_inside[ring]      = ymax <  $signed({3'b000, ring_rect[ring].y1});
      xmin_before_end[ring]  = xmin <  $signed({3'b000, ring_rect[ring].x1});
      ymin_before_end[ring]  = ymin <  $signed({3'b000, ring_rect[ring].y1});
      xmax_after_start[ring] = xmax >= $signed({3'b000, ring_rect[ring].x0});
      ymax_after_start[ring] = ymax >= $signed({3'b000, ring_rect[ring].y0});
    end
  end

  // ------------------------------------------------------------------------
  // Bin ranges and skip ranges
  // ------------------------------------------------------------------------
  tested_t                result;
  logic [2:0][BIN_W-1:0]  xmin_bin;
  logic [2:0][BIN_W-1:0]  ymin_bin;
  logic [2:0][BIN_W-1:0]  xmax_bin;
  logic [2:0][BIN_W-1:0]  ymax_bin;
  logic [2:0][BIN_W-1:0]  first_col;
  logic [2:0][BIN_W-1:0]  first_row;
  logic [2:0][BIN_W-1:0]  last_col;
  logic [2:0][BIN_W-1:0]  last_row;
  logic [1:0][BIN_W:0]    skip_first_col;
  logic [1:0][BIN_W:0]    skip_first_row;
  logic [1:0][BIN_W:0]    skip_last_col;
  logic [1:0][BIN_W:0]    skip_last_row;

  always_comb begin
    for (int ring = 0; ring < 3; ring++) begin
      xmin_bin[ring]  = BIN_W'(item.xmin >> (7 - ring));
      ymin_bin[ring]  = BIN_W'(item.ymin >> (7 - ring));
      xmax_bin[ring]  = BIN_W'(item.xmax >> (7 - ring));
      ymax_bin[ring]  = BIN_W'(item.ymax >> (7 - ring));
      first_col[ring] = xmin_inside[ring] ? xmin_bin[ring] : BIN_W'(ring_rect[ring].x0 >> (7 - ring));
      first_row[ring] = ymin_inside[ring] ? ymin_bin[ring] : BIN_W'(ring_rect[ring].y0 >> (7 - ring));
      last_col[ring]  = xmax_inside[ring] ? xmax_bin[ring] : ring_last_col[ring];
      last_row[ring]  = ymax_inside[ring] ? ymax_bin[ring] : ring_last_row[ring];
    end

    // A bin is skipped when the box part inside it lies in the finer ring.
    // Where the box starts inside the finer ring the skip range starts at the
    // box, otherwise at the first bin wholly inside the finer ring.
    for (int ring = 0; ring < 2; ring++) begin
      skip_first_col[ring] = {1'b0, xmin_inside[ring+1] ? first_col[ring] : finer_first_col[ring]};
      skip_first_row[ring] = {1'b0, ymin_inside[ring+1] ? first_row[ring] : finer_first_row[ring]};
      skip_last_col[ring]  = xmax_inside[ring+1] ? {1'b0, last_col[ring]} : finer_last_col[ring];
      skip_last_row[ring]  = ymax_inside[ring+1] ? {1'b0, last_row[ring]} : finer_last_row[ring];
    end

    result.eof    = item.eof;
    result.parent = item.parent;
    for (int ring = 0; ring < 3; ring++) begin
      result.ring[ring].valid = ~item.eof & ~box_empty & ring_rect[ring].valid &
                                xmin_before_end[ring] & xmax_after_start[ring] &
                                ymin_before_end[ring] & ymax_after_start[ring];
      result.ring[ring].c0    = first_col[ring];
      result.ring[ring].c1    = last_col[ring];
      result.ring[ring].r0    = first_row[ring];
      result.ring[ring].r1    = last_row[ring];
      if (ring < 2) begin
        result.ring[ring].skip_valid = result.ring[ring].valid & ring_rect[ring+1].valid &
                                       ($signed(skip_first_col[ring]) <= $signed(skip_last_col[ring])) &
                                       ($signed(skip_first_row[ring]) <= $signed(skip_last_row[ring]));
        result.ring[ring].sc0        = skip_first_col[ring][BIN_W-1:0];
        result.ring[ring].sc1        = skip_last_col[ring][BIN_W-1:0];
        result.ring[ring].sr0        = skip_first_row[ring][BIN_W-1:0];
        result.ring[ring].sr1        = skip_last_row[ring][BIN_W-1:0];
      end else begin
        result.ring[ring].skip_valid = 1'b0;
        result.ring[ring].sc0        = '0;
        result.ring[ring].sc1        = '0;
        result.ring[ring].sr0        = '0;
        result.ring[ring].sr1        = '0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------
  // The inner ring has no skip range, so its skip fields are tied, not
  // registered.
  localparam int SKIP_W = $bits(result.ring[2]) - 1 - 4 * BIN_W;

  logic                                 item_clk;
  logic [$bits(tested_t)-SKIP_W-1:0]    stored;

  frb_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_valid),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    stored <= {result.eof, result.ring[2][$bits(result.ring[2])-1 -: 1 + 4 * BIN_W],
               result.ring[1], result.ring[0], result.parent};
  end

  always_comb begin
    test_item = '0;
    {test_item.eof, test_item.ring[2][$bits(result.ring[2])-1 -: 1 + 4 * BIN_W],
     test_item.ring[1], test_item.ring[0], test_item.parent} = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= item_valid;
    end
  end

endmodule
