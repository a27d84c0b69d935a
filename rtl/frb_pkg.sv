// ===========================================================================
// frb_pkg.sv : shared types and sizes of the tile binner
// ===========================================================================

package frb_pkg;

  // ------------------------------------------------------------------------
  // Port widths
  // ------------------------------------------------------------------------
  localparam int PRIM_W   = 96;
  localparam int CHUNK_W  = 160;
  localparam int WORD_W   = 80;
  localparam int COORD_W  = 15;
  localparam int ID_W     = 16;

  // ------------------------------------------------------------------------
  // Geometry
  // ------------------------------------------------------------------------
  localparam int PIX_W       = 13;   // 0 to 4096 pixels
  localparam int BIN_W       = 7;    // bin row or column, 0 to 127
  localparam int SLOT_W      = 10;
  localparam int INDEX_W     = 8;    // local index within a bank
  localparam int DESC_ADDR_W = 8;
  localparam int DESC_W      = 64;
  localparam int MAX_SLOTS   = 1024;

  localparam int DESC_BASE_OUTER  = 0;
  localparam int DESC_BASE_MIDDLE = 32;
  localparam int DESC_BASE_INNER  = 96;

  // ------------------------------------------------------------------------
  // Packet types
  // ------------------------------------------------------------------------
  localparam logic [3:0] TYPE_PRIM   = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam logic [3:0] TYPE_EOF    = 4'h3;

  localparam logic [1:0] RING_OUTER  = 2'd0;
  localparam logic [1:0] RING_MIDDLE = 2'd1;
  localparam logic [1:0] RING_INNER  = 2'd2;

  // ------------------------------------------------------------------------
  // Ring rectangle in pixels, half-open
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic             valid;
    logic [PIX_W-1:0] x0;
    logic [PIX_W-1:0] x1;
    logic [PIX_W-1:0] y0;
    logic [PIX_W-1:0] y1;
  } ring_rect_t;

  // ------------------------------------------------------------------------
  // Frame control to ring tester
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                      eof;
    logic signed [COORD_W-1:0] xmin;
    logic signed [COORD_W-1:0] ymin;
    logic signed [COORD_W-1:0] xmax;
    logic signed [COORD_W-1:0] ymax;
    logic [ID_W-1:0]           parent;
  } prim_item_t;

  // ------------------------------------------------------------------------
  // Ring tester result, in bin columns and rows, inclusive
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic             valid;
    logic [BIN_W-1:0] c0;
    logic [BIN_W-1:0] c1;
    logic [BIN_W-1:0] r0;
    logic [BIN_W-1:0] r1;
    logic             skip_valid;
    logic [BIN_W-1:0] sc0;
    logic [BIN_W-1:0] sc1;
    logic [BIN_W-1:0] sr0;
    logic [BIN_W-1:0] sr1;
  } ring_range_t;

  typedef struct packed {
    logic                  eof;
    ring_range_t [2:0]     ring;
    logic [ID_W-1:0]       parent;
  } tested_t;

  // ------------------------------------------------------------------------
  // One bin on a lane, before and after the descriptor lookup
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]       ring;
    logic [BIN_W-1:0] row;
    logic [BIN_W-1:0] col;
    logic [ID_W-1:0]  parent;
  } lane_bin_t;

  typedef struct packed {
    logic [2:0]         bank;
    logic [INDEX_W-1:0] index;
    logic [ID_W-1:0]    parent;
  } slot_bin_t;

  // ------------------------------------------------------------------------
  // Row descriptor, one SRAM word
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [DESC_W-33:0] zero;
    logic [BIN_W-1:0]   hole_width;
    logic [BIN_W-1:0]   hole_first;
    logic [BIN_W-1:0]   first_col;
    logic [2:0]         base_mod;
    logic [7:0]         base_div;
  } desc_t;

  // ------------------------------------------------------------------------
  // Chunk word at the port
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic              occupied;
    logic              reserved;
    logic              kind;
    logic [2:0]        count;
    logic [SLOT_W-1:0] slot;
    logic [63:0]       entries;
  } chunk_word_t;

  localparam logic KIND_LIST    = 1'b0;
  localparam logic KIND_TRAILER = 1'b1;

endpackage
