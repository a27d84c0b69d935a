// ===========================================================================
// frb_row_stage.sv : primitive queue and row runs of the expander
// ===========================================================================

module frb_row_stage
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              rst_n,

  input  logic                              test_valid,
  input  tested_t                           test_item,
  output logic                              exp_afull,

  input  logic                              run_room,
  output logic [NUM_BANKS-1:0]              run_valid,
  output logic [NUM_BANKS-1:0]              run_eof,
  output logic [NUM_BANKS-1:0][7:0]         run_row_address,
  output logic [NUM_BANKS-1:0][2:0]         run_row_offset,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   run_column,
  output logic [NUM_BANKS-1:0][7:0]         run_length,
  output logic [NUM_BANKS-1:0][NUM_BANKS:0] run_length_above,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   run_gap_start,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   run_gap_width,
  output logic [NUM_BANKS-1:0][ID_W-1:0]    run_parent,

  output logic                              busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int POINTER_W   = 3;
  localparam int AFULL_LEVEL = QUEUE_DEPTH - 3;
  localparam int SEGMENTS    = 6;

  // bit k is set when the value is above k
  typedef logic [NUM_BANKS:0] above_t;

  // Rows of one ring still to be emitted, counted from the next row. The
  // skip rows start skip_first rows ahead and end before row skip_end.
  typedef struct packed {
    logic [7:0]       rows;
    logic [7:0]       skip_first;
    logic [7:0]       skip_end;
    logic [7:0]       near_address;
    logic [7:0]       far_address;
    logic             drop;
    logic             gap;
    logic [BIN_W-1:0] column;
    logic [7:0]       length;
    logic [7:0]       gap_length;
    logic [BIN_W-1:0] gap_start;
    logic [BIN_W-1:0] gap_width;
  } ring_rows_t;

  typedef struct packed {
    logic                  eof;
    logic [ID_W-1:0]       parent;
    ring_rows_t [2:0]      ring;
  } item_t;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  function automatic above_t above(logic [7:0] value);
    above_t result;
    for (int k = 0; k <= NUM_BANKS; k++)
      result[k] = value > 8'(k);
    return result;
  endfunction

  function automatic above_t add_above(above_t a, above_t b);
    above_t result;
    for (int k = 0; k <= NUM_BANKS; k++) begin
      result[k] = a[k] | b[k];
      for (int j = 1; j <= k; j++)
        result[k] = result[k] | (a[j-1] & b[k-j]);
    end
    return result;
  endfunction

  function automatic logic equals(above_t value, int number);
    if (number == 0)
      return !value[0];
    return value[number-1] & !value[number];
  endfunction

  function automatic logic [2:0] count_bits(logic [NUM_BANKS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int k = 0; k < NUM_BANKS; k++)
      total = total + 3'(bits[k]);
    return total;
  endfunction

  function automatic logic [7:0] less(logic [7:0] value, logic [2:0] taken);
    return (value > 8'(taken)) ? value - 8'(taken) : 8'd0;
  endfunction

  function automatic logic [POINTER_W-1:0] advance(logic [POINTER_W-1:0] pointer, logic [1:0] step);
    logic [POINTER_W:0] sum;
    sum = (POINTER_W+1)'(pointer) + (POINTER_W+1)'(step);
    return (sum >= (POINTER_W+1)'(QUEUE_DEPTH)) ? POINTER_W'(sum - (POINTER_W+1)'(QUEUE_DEPTH)) : POINTER_W'(sum);
  endfunction

  // ------------------------------------------------------------------------
  // Ring decode
  // ------------------------------------------------------------------------
  function automatic ring_rows_t decode_ring(ring_range_t range, logic [7:0] base);
    ring_rows_t result;
    logic       full_skip;
    logic [7:0] rows_before;
    logic [7:0] rows_after;
    full_skip          = range.skip_valid && range.sc0 == range.c0 && range.sc1 == range.c1;
    rows_before        = {1'b0, range.sr0} - {1'b0, range.r0};
    rows_after         = {1'b0, range.r1} - {1'b0, range.sr1};
    result.drop        = full_skip;
    result.gap         = range.skip_valid && !full_skip;
    if (!range.valid)
      result.rows      = '0;
    else if (full_skip)
      result.rows      = rows_before + rows_after;
    else
      result.rows      = {1'b0, range.r1} - {1'b0, range.r0} + 8'd1;
    result.skip_first  = range.skip_valid ? rows_before : 8'hff;
    result.skip_end    = {1'b0, range.sr1} - {1'b0, range.r0} + 8'd1;
    result.near_address = base + {1'b0, range.r0};
    result.far_address = base + {1'b0, range.r0} + {1'b0, range.sr1} - {1'b0, range.sr0} + 8'd1;
    result.column      = range.c0;
    result.length      = {1'b0, range.c1} - {1'b0, range.c0} + 8'd1;
    result.gap_width   = range.sc1 - range.sc0 + 7'd1;
    result.gap_length  = result.length - {1'b0, result.gap_width};
    result.gap_start   = range.sc0 - range.c0;
    return result;
  endfunction

  // The row count goes straight to a saturated count, because the slot
  // selection waits for it on the path from the ring tester register.
  function automatic above_t decode_rows_above(ring_range_t range);
    logic full_skip;
    full_skip = range.skip_valid && range.sc0 == range.c0 && range.sc1 == range.c1;
    if (!range.valid)
      return '0;
    if (full_skip)
      return add_above(above({1'b0, range.sr0} - {1'b0, range.r0}),
                       above({1'b0, range.r1} - {1'b0, range.sr1}));
    return above({1'b0, range.r1} - {1'b0, range.r0} + 8'd1);
  endfunction

  function automatic item_t decode_item(tested_t test);
    item_t result;
    result.eof     = test.eof;
    result.parent  = test.parent;
    result.ring[0] = decode_ring(test.ring[0], 8'(DESC_BASE_OUTER));
    result.ring[1] = decode_ring(test.ring[1], 8'(DESC_BASE_MIDDLE));
    result.ring[2] = decode_ring(test.ring[2], 8'(DESC_BASE_INNER));
    // the end-of-frame marker is one run of length zero
    if (test.eof) begin
      result.ring[0].rows   = 8'd1;
      result.ring[0].drop   = 1'b0;
      result.ring[0].gap    = 1'b0;
      result.ring[0].length = '0;
      result.ring[1].rows   = '0;
      result.ring[2].rows   = '0;
    end
    return result;
  endfunction

  function automatic logic [2:0][NUM_BANKS:0] decode_item_above(tested_t test);
    logic [2:0][NUM_BANKS:0] result;
    for (int r = 0; r < 3; r++)
      result[r] = test.eof ? '0 : decode_rows_above(test.ring[r]);
    if (test.eof)
      result[0] = above(8'd1);
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Primitive queue, holding decoded primitives
  // ------------------------------------------------------------------------
  item_t                   fresh;
  logic [2:0][NUM_BANKS:0] fresh_above;

  always_comb begin
    fresh       = decode_item(test_item);
    fresh_above = decode_item_above(test_item);
  end

  item_t [QUEUE_DEPTH-1:0] queue_item;
  logic [POINTER_W-1:0]    queue_read;
  logic [POINTER_W-1:0]    queue_read_second;
  logic [POINTER_W-1:0]    queue_write;
  logic [POINTER_W:0]      queue_count;
  logic [POINTER_W:0]      queue_count_next;
  logic [1:0]              take;
  logic [1:0]              queue_pop;
  logic                    fresh_taken;
  logic                    queue_push;

  item_t                   first_item;
  item_t                   second_item;
  logic [2:0][NUM_BANKS:0] first_above;
  logic [2:0][NUM_BANKS:0] second_above;
  logic                    first_valid;
  logic                    second_valid;

  // The second entry has its own read pointer, kept one ahead of queue_read,
  // so that both selects are indexed straight from flops. With a function
  // call inside the select, Verilator with line coverage used a stale index.
  always_comb begin
    first_item   = queue_item[queue_read];
    second_item  = queue_item[queue_read_second];
    for (int r = 0; r < 3; r++) begin
      first_above[r]  = above(first_item.ring[r].rows);
      second_above[r] = above(second_item.ring[r].rows);
    end
    if (queue_count == 0) begin
      first_item  = fresh;
      first_above = fresh_above;
    end
    if (queue_count < 2) begin
      second_item  = fresh;
      second_above = fresh_above;
    end
    first_valid  = (queue_count != 0) || test_valid;
    second_valid = (queue_count > 1) || (queue_count == 1 && test_valid);
  end

  // ------------------------------------------------------------------------
  // Current primitive
  // ------------------------------------------------------------------------
  // The rows taken in a cycle are subtracted in the next cycle, so that the
  // subtraction stays off the slot selection path.
  item_t           current;
  logic [2:0][2:0] current_taken;
  logic            current_valid;
  item_t           current_now;

  always_comb begin
    current_now = current;
    for (int r = 0; r < 3; r++) begin
      current_now.ring[r].rows         = current.ring[r].rows - 8'(current_taken[r]);
      current_now.ring[r].skip_first   = less(current.ring[r].skip_first, current_taken[r]);
      current_now.ring[r].skip_end     = less(current.ring[r].skip_end, current_taken[r]);
      current_now.ring[r].near_address = current.ring[r].near_address + 8'(current_taken[r]);
      current_now.ring[r].far_address  = current.ring[r].far_address + 8'(current_taken[r]);
    end
  end

  // ------------------------------------------------------------------------
  // Sources of this cycle
  // ------------------------------------------------------------------------
  logic [2:0][NUM_BANKS:0]      current_above;

  item_t [1:0]                  source;
  logic  [1:0]                  source_valid;
  above_t [SEGMENTS-1:0]        segment_rows;

  always_comb begin
    for (int r = 0; r < 3; r++)
      current_above[r] = above(current_now.ring[r].rows);

    if (current_valid) begin
      source[0]       = current_now;
      source[1]       = first_item;
      source_valid[0] = 1'b1;
      source_valid[1] = first_valid;
      for (int r = 0; r < 3; r++) begin
        segment_rows[r]     = current_above[r];
        segment_rows[3 + r] = first_valid ? first_above[r] : '0;
      end
    end else begin
      source[0]       = first_item;
      source[1]       = second_item;
      source_valid[0] = first_valid;
      source_valid[1] = second_valid;
      for (int r = 0; r < 3; r++) begin
        segment_rows[r]     = first_valid ? first_above[r] : '0;
        segment_rows[3 + r] = second_valid ? second_above[r] : '0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot positions
  // ------------------------------------------------------------------------
  // start[g] is the number of rows ahead of segment g (ring g mod 3 of
  // source g div 3), saturated above NUM_BANKS.
  above_t [SEGMENTS:0] start;
  above_t              second_two;
  above_t              second_three;

  always_comb begin
    start[0]     = '0;
    start[1]     = segment_rows[0];
    start[2]     = add_above(segment_rows[0], segment_rows[1]);
    start[3]     = add_above(start[2], segment_rows[2]);
    second_two   = add_above(segment_rows[3], segment_rows[4]);
    second_three = add_above(second_two, segment_rows[5]);
    start[4]     = add_above(start[3], segment_rows[3]);
    start[5]     = add_above(start[3], second_two);
    start[6]     = add_above(start[3], second_three);
  end

  logic [NUM_BANKS-1:0][SEGMENTS-1:0]                in_segment;
  logic [NUM_BANKS-1:0][SEGMENTS-1:0][NUM_BANKS-1:0] at_step;
  logic [SEGMENTS-1:0][2:0]                          taken;

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++)
      for (int g = 0; g < SEGMENTS; g++) begin
        in_segment[m][g] = run_room & start[g+1][m] & !start[g][m];
        for (int d = 0; d < NUM_BANKS; d++)
          at_step[m][g][d] = (d <= m) ? in_segment[m][g] & equals(start[g], m - d) : 1'b0;
      end
    for (int g = 0; g < SEGMENTS; g++) begin
      logic [NUM_BANKS-1:0] slots;
      for (int m = 0; m < NUM_BANKS; m++)
        slots[m] = in_segment[m][g];
      taken[g] = count_bits(slots);
    end
  end

  // ------------------------------------------------------------------------
  // Row runs
  // ------------------------------------------------------------------------
  logic [SEGMENTS-1:0][NUM_BANKS-1:0] step_gap;
  logic [SEGMENTS-1:0][NUM_BANKS-1:0] step_far;
  logic [SEGMENTS-1:0][NUM_BANKS:0]   length_above;
  logic [SEGMENTS-1:0][NUM_BANKS:0]   gap_length_above;

  always_comb begin
    for (int g = 0; g < SEGMENTS; g++) begin
      ring_rows_t ring;
      ring                = source[g / 3].ring[g % 3];
      length_above[g]     = above(ring.length);
      gap_length_above[g] = above(ring.gap_length);
      for (int d = 0; d < NUM_BANKS; d++) begin
        step_gap[g][d] = ring.gap && 8'(d) >= ring.skip_first && 8'(d) < ring.skip_end;
        step_far[g][d] = ring.drop && 8'(d) >= ring.skip_first;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      logic             gap;
      logic             far;
      logic [2:0]       offset;
      logic [7:0]       near_address;
      logic [7:0]       far_address;
      logic [7:0]       length;
      logic [7:0]       gap_length;
      above_t           full_above;
      above_t           gap_above;
      logic [BIN_W-1:0] gap_width;
      gap          = 1'b0;
      far          = 1'b0;
      offset       = '0;
      near_address = '0;
      far_address  = '0;
      length       = '0;
      gap_length   = '0;
      full_above   = '0;
      gap_above    = '0;
      gap_width    = '0;
      run_column[m]     = '0;
      run_gap_start[m]  = '0;
      for (int g = 0; g < SEGMENTS; g++) begin
        ring_rows_t ring;
        ring = source[g / 3].ring[g % 3];
        for (int d = 0; d < NUM_BANKS; d++) begin
          gap    = gap | (at_step[m][g][d] & step_gap[g][d]);
          far    = far | (at_step[m][g][d] & step_far[g][d]);
          offset = offset | ({3{at_step[m][g][d]}} & 3'(d));
        end
        near_address     = near_address | ({8{in_segment[m][g]}} & ring.near_address);
        far_address      = far_address | ({8{in_segment[m][g]}} & ring.far_address);
        length           = length | ({8{in_segment[m][g]}} & ring.length);
        gap_length       = gap_length | ({8{in_segment[m][g]}} & ring.gap_length);
        full_above       = full_above | ({(NUM_BANKS+1){in_segment[m][g]}} & length_above[g]);
        gap_above        = gap_above | ({(NUM_BANKS+1){in_segment[m][g]}} & gap_length_above[g]);
        gap_width        = gap_width | ({BIN_W{in_segment[m][g]}} & ring.gap_width);
        run_column[m]    = run_column[m] | ({BIN_W{in_segment[m][g]}} & ring.column);
        run_gap_start[m] = run_gap_start[m] | ({BIN_W{in_segment[m][g]}} & ring.gap_start);
      end
      run_valid[m]        = run_room & start[SEGMENTS][m];
      run_eof[m]          = start[3][m] ? source[0].eof : source[1].eof;
      run_parent[m]       = start[3][m] ? source[0].parent : source[1].parent;
      run_row_offset[m]   = offset;
      run_row_address[m]  = far ? far_address : near_address;
      run_length[m]       = gap ? gap_length : length;
      run_length_above[m] = gap ? gap_above : full_above;
      run_gap_width[m]    = gap ? gap_width : '0;
    end
  end

  // ------------------------------------------------------------------------
  // Primitive hand-over
  // ------------------------------------------------------------------------
  logic first_done;
  logic second_done;
  logic current_valid_next;
  item_t current_next;
  logic [2:0][2:0] current_taken_next;

  always_comb begin
    first_done  = run_room ? !start[3][NUM_BANKS] : !start[3][0];
    second_done = run_room ? !start[6][NUM_BANKS] : !start[6][0];

    take = 2'(!current_valid & first_valid) + 2'(first_done & source_valid[1]);
    queue_pop   = (queue_count >= (POINTER_W+1)'(take)) ? take : 2'(queue_count);
    fresh_taken = (POINTER_W+1)'(take) > queue_count;
    queue_push  = test_valid && !fresh_taken;
    queue_count_next = queue_count - (POINTER_W+1)'(queue_pop) + (POINTER_W+1)'(queue_push);

    if (source_valid[0] && !first_done) begin
      current_valid_next = 1'b1;
      current_next       = source[0];
      for (int r = 0; r < 3; r++)
        current_taken_next[r] = taken[r];
    end else begin
      current_valid_next = source_valid[1] && !second_done;
      current_next       = source[1];
      for (int r = 0; r < 3; r++)
        current_taken_next[r] = taken[3 + r];
    end
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read        <= '0;
      queue_read_second <= POINTER_W'(1);
      queue_write       <= '0;
      queue_count       <= '0;
      current_valid     <= 1'b0;
      exp_afull         <= 1'b0;
    end else begin
      queue_read        <= advance(queue_read, queue_pop);
      queue_read_second <= advance(queue_read_second, queue_pop);
      queue_write       <= advance(queue_write, 2'(queue_push));
      queue_count       <= queue_count_next;
      current_valid     <= current_valid_next;
      exp_afull         <= queue_count_next >= (POINTER_W+1)'(AFULL_LEVEL);
    end
  end

  logic current_clk;

  // loaded whenever a primitive is present; a stale copy behind a clear
  // valid bit is harmless and keeps the enable off the late hand-over logic
  frb_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (source_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current       <= current_next;
    current_taken <= current_taken_next;
  end

  // The slot at the write position takes every arriving primitive, also
  // one that the row stage uses at once and that the write position skips.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;

    frb_clock_gate u_gate (
      .clk         (clk),
      .enable      (test_valid && queue_write == POINTER_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    item_t stored;

    always_ff @(posedge entry_clk)
      stored <= fresh;

    assign queue_item[e] = stored;
  end

  assign busy = current_valid || queue_count != 0;

endmodule
