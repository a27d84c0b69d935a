// ===========================================================================
// frb_top.sv : top level of the foveated tile binner
// ===========================================================================

module frb_top #(
  parameter int NUM_BANKS = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prim_valid,
  input  logic [95:0]  prim_data,
  output logic         prim_ready,

  output logic         chunk_valid,
  output logic [159:0] chunk_data,
  input  logic         chunk_ready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import frb_pkg::*;

  // ------------------------------------------------------------------------
  // Reset leaves
  // ------------------------------------------------------------------------
  localparam int LEAF_INPUT    = 0;
  localparam int LEAF_FRAME    = 1;
  localparam int LEAF_BUILDER  = 2;
  localparam int LEAF_TESTER   = 3;
  localparam int LEAF_DISPATCH = 4;
  localparam int LEAF_BANK     = 5;
  localparam int LEAF_GATHER   = LEAF_BANK + NUM_BANKS;
  localparam int NUM_LEAVES    = LEAF_GATHER + 1;

  logic [NUM_LEAVES-1:0] leaf_rst_n;

  frb_reset_tree #(
    .NUM_REGIONS (3),
    .NUM_LEAVES  (NUM_LEAVES)
  ) u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  // ------------------------------------------------------------------------
  // Inter-unit signals
  // ------------------------------------------------------------------------
  logic                               head_valid;
  logic [PRIM_W-1:0]                  head_data;
  logic                               head_pop;
  logic                               port_release;

  logic                               item_valid;
  prim_item_t                         item;
  logic                               test_valid;
  tested_t                            test_item;
  logic                               exp_afull;
  logic                               exp_idle;

  logic                               config_load;
  logic                               build_start;
  logic                               build_done;
  logic                               build_rejected;
  logic [SLOT_W:0]                    build_slots;
  logic                               desc_we;
  logic [DESC_ADDR_W-1:0]             desc_addr;
  logic [DESC_W-1:0]                  desc_wdata;

  ring_rect_t [2:0]                   ring_rect;
  logic [2:0][BIN_W-1:0]              ring_last_col;
  logic [2:0][BIN_W-1:0]              ring_last_row;
  logic [1:0][BIN_W-1:0]              finer_first_col;
  logic [1:0][BIN_W-1:0]              finer_first_row;
  logic [1:0][BIN_W:0]                finer_last_col;
  logic [1:0][BIN_W:0]                finer_last_row;

  logic [NUM_BANKS-1:0]               ins_valid;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]  ins_index;
  logic [NUM_BANKS-1:0][ID_W-1:0]     ins_parent;
  logic                               ins_eof;
  logic [NUM_BANKS-1:0]               bank_afull;
  logic [NUM_BANKS-1:0]               bank_ready;
  logic [NUM_BANKS-1:0]               bank_sweep_done;

  logic [NUM_BANKS-1:0]               head_word_valid;
  chunk_word_t [NUM_BANKS-1:0]        head_word;
  logic [NUM_BANKS-1:0]               head_word_pop;

  logic                               trailer_valid;
  chunk_word_t                        trailer_word;
  logic                               trailer_accept;
  logic                               trailer_taken;
  logic                               gather_empty;

  // ------------------------------------------------------------------------
  // Front
  // ------------------------------------------------------------------------
  frb_input_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_input_port (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (leaf_rst_n[LEAF_INPUT]),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_ready   (prim_ready),
    .bank_ready   (bank_ready),
    .port_release (port_release),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop)
  );

  frb_frame_ctrl #(
    .NUM_BANKS (NUM_BANKS)
  ) u_frame_ctrl (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (leaf_rst_n[LEAF_FRAME]),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .port_release    (port_release),
    .item_valid      (item_valid),
    .item            (item),
    .exp_afull       (exp_afull),
    .exp_idle        (exp_idle),
    .config_load     (config_load),
    .build_start     (build_start),
    .build_done      (build_done),
    .build_rejected  (build_rejected),
    .build_slots     (build_slots),
    .bank_sweep_done (bank_sweep_done),
    .gather_empty    (gather_empty),
    .trailer_valid   (trailer_valid),
    .trailer_word    (trailer_word),
    .trailer_accept  (trailer_accept),
    .trailer_taken   (trailer_taken)
  );

  frb_desc_builder #(
    .NUM_BANKS (NUM_BANKS)
  ) u_desc_builder (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (leaf_rst_n[LEAF_BUILDER]),
    .config_load     (config_load),
    .config_data     (head_data[57:0]),
    .build_start     (build_start),
    .build_done      (build_done),
    .build_rejected  (build_rejected),
    .build_slots     (build_slots),
    .desc_we         (desc_we),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .ring_rect       (ring_rect),
    .ring_last_col   (ring_last_col),
    .ring_last_row   (ring_last_row),
    .finer_first_col (finer_first_col),
    .finer_first_row (finer_first_row),
    .finer_last_col  (finer_last_col),
    .finer_last_row  (finer_last_row)
  );

  frb_ring_tester u_ring_tester (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (leaf_rst_n[LEAF_TESTER]),
    .item_valid      (item_valid),
    .item            (item),
    .ring_rect       (ring_rect),
    .ring_last_col   (ring_last_col),
    .ring_last_row   (ring_last_row),
    .finer_first_col (finer_first_col),
    .finer_first_row (finer_first_row),
    .finer_last_col  (finer_last_col),
    .finer_last_row  (finer_last_row),
    .test_valid      (test_valid),
    .test_item       (test_item)
  );

  // ------------------------------------------------------------------------
  // Expander, lanes, issue and crossbar
  // ------------------------------------------------------------------------
  frb_dispatch #(
    .NUM_BANKS (NUM_BANKS)
  ) u_dispatch (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (leaf_rst_n[LEAF_DISPATCH]),
    .test_valid (test_valid),
    .test_item  (test_item),
    .exp_afull  (exp_afull),
    .desc_we    (desc_we),
    .desc_addr  (desc_addr),
    .desc_wdata (desc_wdata),
    .exp_idle   (exp_idle),
    .ins_valid  (ins_valid),
    .ins_index  (ins_index),
    .ins_parent (ins_parent),
    .ins_eof    (ins_eof),
    .bank_afull (bank_afull)
  );

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    frb_bank #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (bank)
    ) u_bank (
      .clk             (clk),
      .scan_en         (scan_en),
      .rst_n           (leaf_rst_n[LEAF_BANK + bank]),
      .ins_valid       (ins_valid[bank]),
      .ins_index       (ins_index[bank]),
      .ins_parent      (ins_parent[bank]),
      .ins_eof         (ins_eof),
      .bank_afull      (bank_afull[bank]),
      .bank_ready      (bank_ready[bank]),
      .bank_sweep_done (bank_sweep_done[bank]),
      .head_valid      (head_word_valid[bank]),
      .head_word       (head_word[bank]),
      .head_pop        (head_word_pop[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Gather and chunk port
  // ------------------------------------------------------------------------
  frb_gather #(
    .NUM_BANKS (NUM_BANKS)
  ) u_gather (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (leaf_rst_n[LEAF_GATHER]),
    .head_valid     (head_word_valid),
    .head_word      (head_word),
    .head_pop       (head_word_pop),
    .trailer_valid  (trailer_valid),
    .trailer_word   (trailer_word),
    .trailer_accept (trailer_accept),
    .trailer_taken  (trailer_taken),
    .gather_empty   (gather_empty),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data),
    .chunk_ready    (chunk_ready)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  // The chains are stitched in the layout, which drives scan_out and takes
  // scan_in there.
  assign scan_out = '0;

endmodule
