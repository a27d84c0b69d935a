// ===========================================================================
// frb_views_top.v : test top that reads frb through its views
// ===========================================================================

// Registers launch into and capture from the block's primitive, chunk and
// scan ports, and one pair of registers south and north of the block is
// joined by a wire that must cross it.
module frb_views_top (
  input  clk,
  input  prim_valid_d,
  input  scan_in_d,
  input  south_d,
  output chunk_valid_q,
  output scan_out_q,
  output north_q
);

  wire prim_valid;
  wire chunk_valid;
  wire scan_in;
  wire scan_out;
  wire crossing;

  // primitive and chunk ports
  DFFHQNx1_ASAP7_75t_L u_prim_launch   (.CLK(clk), .D(prim_valid_d), .QN(prim_valid));
  DFFHQNx1_ASAP7_75t_L u_chunk_capture (.CLK(clk), .D(chunk_valid),  .QN(chunk_valid_q));

  // first scan chain
  DFFHQNx1_ASAP7_75t_L u_scan_launch   (.CLK(clk), .D(scan_in_d),    .QN(scan_in));
  DFFHQNx1_ASAP7_75t_L u_scan_capture  (.CLK(clk), .D(scan_out),     .QN(scan_out_q));

  // wire over the block
  DFFHQNx1_ASAP7_75t_L u_south         (.CLK(clk), .D(south_d),      .QN(crossing));
  DFFHQNx1_ASAP7_75t_L u_north         (.CLK(clk), .D(crossing),     .QN(north_q));

  // The other ports stay open; the timing model already holds each mode's
  // case analysis on scan_en.
  wire [6:0] scan_in_spare;
  wire [6:0] scan_out_spare;

  frb_top u_frb (
    .clk         (clk),
    .rst_n       (),
    .prim_valid  (prim_valid),
    .prim_data   (),
    .prim_ready  (),
    .chunk_valid (chunk_valid),
    .chunk_data  (),
    .chunk_ready (),
    .scan_en     (),
    .scan_in     ({scan_in_spare, scan_in}),
    .scan_out    ({scan_out_spare, scan_out})
  );

endmodule
