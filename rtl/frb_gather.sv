// ===========================================================================
// frb_gather.sv : chunk gather, skid buffer and chunk port register
// ===========================================================================

module frb_gather
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst_n,
  input  logic [NUM_BANKS-1:0]        head_valid,
  input  chunk_word_t [NUM_BANKS-1:0] head_word,
  output logic [NUM_BANKS-1:0]        head_pop,
  input  logic                        trailer_valid,
  input  chunk_word_t                 trailer_word,
  output logic                        trailer_accept,
  output logic                        trailer_taken,
  output logic                        gather_empty,
  output logic                        chunk_valid,
  output logic [CHUNK_W-1:0]          chunk_data,
  input  logic                        chunk_ready
);

  localparam int POINTER_W = $clog2(NUM_BANKS);

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  logic                       station_valid;
  logic [CHUNK_W-1:0]         station_data;
  logic [1:0]                 skid_count;
  logic [CHUNK_W-1:0]         skid_data0;
  logic [CHUNK_W-1:0]         skid_data1;
  logic [POINTER_W-1:0]       pointer;

  // ------------------------------------------------------------------------
  // Room for a new beat
  // ------------------------------------------------------------------------
  // The station always moves on, into the output register or the skid.
  // A beat enters the station only when the station, the skid and the
  // output register hold two beats or fewer, counted from registers alone.
  // With chunk_ready high this still takes one beat a cycle, and when
  // chunk_ready falls the skid holds the beats in flight.
  logic [2:0] beats_held;
  logic       room;

  assign beats_held = 3'(station_valid) + 3'(skid_count) + 3'(chunk_valid);
  assign room       = beats_held <= 3'd2;

  // ------------------------------------------------------------------------
  // Round robin over the bank heads
  // ------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] first_pick;
  logic [NUM_BANKS-1:0] second_pick;
  logic                 first_found;
  logic                 second_found;
  logic [POINTER_W-1:0] pointer_after;

  always_comb begin
    int bank;
    first_pick    = '0;
    second_pick   = '0;
    first_found   = 1'b0;
    second_found  = 1'b0;
    pointer_after = pointer;
    for (int step = 0; step < NUM_BANKS; step++) begin
      bank = (int'(pointer) + step) % NUM_BANKS;
      if (head_valid[bank] && !second_found) begin
        if (first_found) begin
          second_pick[bank] = 1'b1;
          second_found      = 1'b1;
        end
        else begin
          first_pick[bank] = 1'b1;
          first_found      = 1'b1;
        end
        pointer_after = (bank == NUM_BANKS - 1) ? '0 : POINTER_W'(bank + 1);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Station input
  // ------------------------------------------------------------------------
  logic               take_chunks;
  logic               take_trailer;
  logic               station_load;
  chunk_word_t        first_word;
  chunk_word_t        second_word;

  assign take_chunks  = room && first_found;
  assign take_trailer = room && !first_found && trailer_valid && !trailer_accept;
  assign station_load = take_chunks || take_trailer;
  assign head_pop     = take_chunks ? (first_pick | second_pick) : '0;

  always_comb begin
    first_word  = take_trailer ? trailer_word : '0;
    second_word = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (first_pick[index])
        first_word = first_word | head_word[index];
      if (second_pick[index])
        second_word = second_word | head_word[index];
    end
  end

  // ------------------------------------------------------------------------
  // Gather station
  // ------------------------------------------------------------------------
  logic station_clk;

  frb_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (station_load),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_data <= {second_word, first_word};
  end

  // ------------------------------------------------------------------------
  // Skid buffer and output register
  // ------------------------------------------------------------------------
  // Only these see the raw chunk_ready, and only on their load enables.
  logic taken;
  logic output_free;
  logic output_load;
  logic output_clear;
  logic skid_pop;
  logic station_to_output;
  logic station_to_skid;
  logic skid_load0;
  logic skid_load1;
  logic output_clk;
  logic skid_clk0;
  logic skid_clk1;
  logic [1:0] skid_count_next;
  logic       station_valid_next;
  logic       output_valid_next;

  assign taken             = chunk_valid && chunk_ready;
  assign output_free       = !chunk_valid || taken;
  assign skid_pop          = output_free && skid_count != 2'd0;
  assign station_to_output = output_free && skid_count == 2'd0 && station_valid;
  assign station_to_skid   = station_valid && !station_to_output;
  assign output_load       = skid_pop || station_to_output;
  assign output_clear      = (taken && !output_load) || !rst_n;
  assign skid_load0        = skid_pop || (station_to_skid && skid_count == 2'd0);
  assign skid_load1        = station_to_skid && (skid_count - 2'(skid_pop)) == 2'd1;

  assign skid_count_next    = skid_count - 2'(skid_pop) + 2'(station_to_skid);
  assign station_valid_next = station_load;
  assign output_valid_next  = output_free ? (skid_count != 2'd0 || station_valid) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid  <= 1'b0;
      skid_count     <= '0;
      chunk_valid    <= 1'b0;
      pointer        <= '0;
      trailer_accept <= 1'b0;
      trailer_taken  <= 1'b0;
      gather_empty   <= 1'b1;
    end
    else begin
      station_valid  <= station_valid_next;
      skid_count     <= skid_count_next;
      chunk_valid    <= output_valid_next;
      if (take_chunks)
        pointer <= pointer_after;
      trailer_accept <= take_trailer;
      trailer_taken  <= taken && chunk_data[WORD_W-1] && chunk_data[WORD_W-3];
      gather_empty   <= !(|head_valid) && !station_valid_next
                        && skid_count_next == 2'd0 && !output_valid_next;
    end
  end

  frb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || output_clear),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  frb_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (skid_load0),
    .test_enable (scan_en),
    .gated_clk   (skid_clk0)
  );

  frb_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (skid_load1),
    .test_enable (scan_en),
    .gated_clk   (skid_clk1)
  );

  // The port shows zeros whenever chunk_valid is low.
  always_ff @(posedge output_clk) begin
    if (output_clear)
      chunk_data <= '0;
    else
      chunk_data <= (skid_count != 2'd0) ? skid_data0 : station_data;
  end

  always_ff @(posedge skid_clk0) begin
    skid_data0 <= (skid_pop && skid_count == 2'd2) ? skid_data1 : station_data;
  end

  always_ff @(posedge skid_clk1) begin
    skid_data1 <= station_data;
  end

endmodule
