// ===========================================================================
// frb_reset_tree.sv : three-level register tree for the reset
// ===========================================================================

module frb_reset_tree #(
  parameter int NUM_REGIONS = 3,
  parameter int NUM_LEAVES  = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [NUM_LEAVES-1:0] leaf_rst_n
);

  logic                   root_rst_n;
  logic [NUM_REGIONS-1:0] region_rst_n;

  // ------------------------------------------------------------------------
  // Root
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  // ------------------------------------------------------------------------
  // Regions
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int region = 0; region < NUM_REGIONS; region++) begin
      region_rst_n[region] <= root_rst_n;
    end
  end

  // ------------------------------------------------------------------------
  // Leaves
  // ------------------------------------------------------------------------
  // Leaves are spread over the regions in order, so neighbouring units in the
  // leaf list share a region register.
  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < NUM_LEAVES; leaf++) begin
      leaf_rst_n[leaf] <= region_rst_n[(leaf * NUM_REGIONS) / NUM_LEAVES];
    end
  end

endmodule
