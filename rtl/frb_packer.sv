// ===========================================================================
// frb_packer.sv : run queue and bin packing onto the lanes
// ===========================================================================

module frb_packer
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              rst_n,

  input  logic [NUM_BANKS-1:0]              run_valid,
  input  logic [NUM_BANKS-1:0]              run_eof,
  input  logic [NUM_BANKS-1:0][7:0]         run_row_address,
  input  logic [NUM_BANKS-1:0][2:0]         run_row_offset,
  input  logic [NUM_BANKS-1:0][BIN_W-1:0]   run_column,
  input  logic [NUM_BANKS-1:0][7:0]         run_length,
  input  logic [NUM_BANKS-1:0][NUM_BANKS:0] run_length_above,
  input  logic [NUM_BANKS-1:0][BIN_W-1:0]   run_gap_start,
  input  logic [NUM_BANKS-1:0][BIN_W-1:0]   run_gap_width,
  input  logic [NUM_BANKS-1:0][ID_W-1:0]    run_parent,
  output logic                              run_room,

  input  logic                              issue_afull,
  output logic [NUM_BANKS-1:0]              lane_valid,
  output logic [NUM_BANKS-1:0][7:0]         lane_row_address,
  output logic [NUM_BANKS-1:0][2:0]         lane_row_offset,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_column,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_bin_offset,
  output logic [NUM_BANKS-1:0][2:0]         lane_bin_step,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_start,
  output logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_width,
  output logic [NUM_BANKS-1:0][ID_W-1:0]    lane_parent,
  output logic                              group_eof,

  output logic                              busy
);

  // The queue is NUM_BANKS columns wide: position p lies in column p mod
  // NUM_BANKS. Three rows let the row stage write while the window holds a
  // full group, although it sees the count before this cycle's pops.
  localparam int ROWS    = 3;
  localparam int DEPTH   = ROWS * NUM_BANKS;
  localparam int COUNT_W = 5;

  typedef logic [NUM_BANKS:0] above_t;

  typedef struct packed {
    logic             eof;
    logic [7:0]       row_address;
    logic [2:0]       row_offset;
    logic [BIN_W-1:0] column;
    logic [7:0]       length;
    above_t           length_above;
    logic [BIN_W-1:0] gap_start;
    logic [BIN_W-1:0] gap_width;
    logic [ID_W-1:0]  parent;
  } run_t;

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

  // NUM_BANKS minus the value, for a value of at most NUM_BANKS
  function automatic logic [2:0] rest(above_t value);
    logic [2:0] total;
    total = '0;
    for (int k = 0; k < NUM_BANKS; k++)
      total = total + 3'(!value[k]);
    return total;
  endfunction

  function automatic logic [ROWS-1:0] next_row(logic [ROWS-1:0] row);
    return {row[ROWS-2:0], row[ROWS-1]};
  endfunction

  // ------------------------------------------------------------------------
  // Run queue
  // ------------------------------------------------------------------------
  run_t [ROWS-1:0][NUM_BANKS-1:0]     entry;
  logic [2:0]                         read_column;
  logic [ROWS-1:0]                    read_row;
  logic [2:0]                         write_column;
  logic [ROWS-1:0]                    write_row;
  logic [COUNT_W-1:0]                 count;
  run_t [NUM_BANKS-1:0]               incoming;
  run_t [NUM_BANKS-1:0]               column_data;
  logic [NUM_BANKS-1:0][ROWS-1:0]     column_read_row;
  logic [NUM_BANKS-1:0][ROWS-1:0]     column_write_row;
  logic [2:0]                         writes;

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      incoming[m].eof          = run_eof[m];
      incoming[m].row_address  = run_row_address[m];
      incoming[m].row_offset   = run_row_offset[m];
      incoming[m].column       = run_column[m];
      incoming[m].length       = run_length[m];
      incoming[m].length_above = run_length_above[m];
      incoming[m].gap_start    = run_gap_start[m];
      incoming[m].gap_width    = run_gap_width[m];
      incoming[m].parent       = run_parent[m];
    end
    writes = '0;
    for (int m = 0; m < NUM_BANKS; m++)
      writes = writes + 3'(run_valid[m]);
    for (int c = 0; c < NUM_BANKS; c++) begin
      column_read_row[c]  = (3'(c) < read_column) ? next_row(read_row) : read_row;
      column_write_row[c] = (3'(c) < write_column) ? next_row(write_row) : write_row;
      column_data[c]      = '0;
      for (int v = 0; v < NUM_BANKS; v++)
        if (write_column == 3'(v))
          column_data[c] = incoming[(c - v + NUM_BANKS) % NUM_BANKS];
    end
  end

  // the next NUM_BANKS positions are free whenever there is room
  assign run_room = count <= COUNT_W'(DEPTH - NUM_BANKS);

  // ------------------------------------------------------------------------
  // Window of the next runs
  // ------------------------------------------------------------------------
  run_t [NUM_BANKS-1:0] column_head;
  run_t [NUM_BANKS-1:0] window;
  logic [NUM_BANKS-1:0] live;

  always_comb begin
    for (int c = 0; c < NUM_BANKS; c++) begin
      column_head[c] = '0;
      for (int r = 0; r < ROWS; r++)
        column_head[c] = column_head[c] | (column_read_row[c][r] ? entry[r][c] : '0);
    end
    for (int j = 0; j < NUM_BANKS; j++) begin
      window[j] = '0;
      for (int v = 0; v < NUM_BANKS; v++)
        if (read_column == 3'(v))
          window[j] = column_head[(v + j) % NUM_BANKS];
    end
    // nothing behind an end-of-frame marker joins its group
    for (int j = 0; j < NUM_BANKS; j++) begin
      live[j] = count > COUNT_W'(j);
      for (int i = 0; i < j; i++)
        live[j] = live[j] & !window[i].eof;
    end
  end

  // ------------------------------------------------------------------------
  // Packing
  // ------------------------------------------------------------------------
  logic                 head_started;
  logic [BIN_W-1:0]     head_offset;
  logic [7:0]           head_remaining;

  logic                 go;
  above_t [NUM_BANKS-1:0] size;
  above_t [NUM_BANKS:0]   start;
  logic [NUM_BANKS-1:0] consumed;
  logic [NUM_BANKS:0]   pop;
  logic [2:0]           pop_count;

  always_comb begin
    go = !issue_afull;
    for (int j = 0; j < NUM_BANKS; j++)
      size[j] = live[j] ? window[j].length_above : '0;
    if (head_started && live[0])
      size[0] = above(head_remaining);
    start = '0;
    for (int j = 0; j < NUM_BANKS; j++)
      start[j+1] = add_above(start[j], size[j]);
    for (int j = 0; j < NUM_BANKS; j++)
      consumed[j] = go & live[j] & !start[j+1][NUM_BANKS];
    pop_count = '0;
    for (int j = 0; j < NUM_BANKS; j++)
      pop_count = pop_count + 3'(consumed[j]);
    for (int p = 0; p <= NUM_BANKS; p++)
      pop[p] = (p == 0 || consumed[p-1]) && (p == NUM_BANKS || !consumed[p]);
  end

  // ------------------------------------------------------------------------
  // Lane bins
  // ------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]              lane_valid_next;
  logic [NUM_BANKS-1:0][7:0]         lane_row_address_next;
  logic [NUM_BANKS-1:0][2:0]         lane_row_offset_next;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_column_next;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_bin_offset_next;
  logic [NUM_BANKS-1:0][2:0]         lane_bin_step_next;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_start_next;
  logic [NUM_BANKS-1:0][BIN_W-1:0]   lane_gap_width_next;
  logic [NUM_BANKS-1:0][ID_W-1:0]    lane_parent_next;
  logic                              group_eof_next;

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      lane_valid_next[k]       = go & start[NUM_BANKS][k];
      lane_row_address_next[k] = '0;
      lane_row_offset_next[k]  = '0;
      lane_column_next[k]      = '0;
      lane_bin_offset_next[k]  = '0;
      lane_bin_step_next[k]    = '0;
      lane_gap_start_next[k]   = '0;
      lane_gap_width_next[k]   = '0;
      lane_parent_next[k]      = '0;
      for (int j = 0; j < NUM_BANKS; j++) begin
        logic       hit;
        logic [2:0] step;
        hit  = start[j+1][k] & !start[j][k];
        // bins of this run on lower lanes
        step = '0;
        for (int i = 0; i < k; i++)
          step = step + 3'(!start[j][i]);
        lane_row_address_next[k] = lane_row_address_next[k] | ({8{hit}} & window[j].row_address);
        lane_row_offset_next[k]  = lane_row_offset_next[k] | ({3{hit}} & window[j].row_offset);
        lane_column_next[k]      = lane_column_next[k] | ({BIN_W{hit}} & window[j].column);
        lane_bin_step_next[k]    = lane_bin_step_next[k] | ({3{hit}} & step);
        lane_gap_start_next[k]   = lane_gap_start_next[k] | ({BIN_W{hit}} & window[j].gap_start);
        lane_gap_width_next[k]   = lane_gap_width_next[k] | ({BIN_W{hit}} & window[j].gap_width);
        lane_parent_next[k]      = lane_parent_next[k] | ({ID_W{hit}} & window[j].parent);
      end
      if (head_started && start[1][k])
        lane_bin_offset_next[k] = head_offset;
    end
    group_eof_next = 1'b0;
    for (int j = 0; j < NUM_BANKS; j++)
      group_eof_next = group_eof_next | (consumed[j] & window[j].eof);
  end

  // ------------------------------------------------------------------------
  // Head run after this cycle
  // ------------------------------------------------------------------------
  logic             head_started_next;
  logic [BIN_W-1:0] head_offset_next;
  logic [7:0]       head_remaining_next;

  always_comb begin
    head_started_next   = head_started;
    head_offset_next    = head_offset;
    head_remaining_next = head_remaining;
    if (go && pop[0] && live[0]) begin
      head_started_next   = 1'b1;
      head_offset_next    = (head_started ? head_offset : '0) + BIN_W'(NUM_BANKS);
      head_remaining_next = (head_started ? head_remaining : window[0].length) - 8'(NUM_BANKS);
    end
    for (int p = 1; p < NUM_BANKS; p++)
      if (go && pop[p]) begin
        head_started_next   = live[p] && rest(start[p]) != 0;
        head_offset_next    = BIN_W'(rest(start[p]));
        head_remaining_next = window[p].length - 8'(rest(start[p]));
      end
    if (go && pop[NUM_BANKS]) begin
      head_started_next = 1'b0;
      head_offset_next  = '0;
    end
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  logic [3:0] read_sum;
  logic [3:0] write_sum;
  logic       read_wrap;
  logic       write_wrap;

  always_comb begin
    read_sum   = 4'(read_column) + 4'(pop_count);
    write_sum  = 4'(write_column) + 4'(writes);
    read_wrap  = read_sum >= 4'(NUM_BANKS);
    write_wrap = write_sum >= 4'(NUM_BANKS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_column  <= '0;
      read_row     <= ROWS'(1);
      write_column <= '0;
      write_row    <= ROWS'(1);
      count        <= '0;
      head_started <= 1'b0;
      head_offset  <= '0;
      lane_valid   <= '0;
      group_eof    <= 1'b0;
    end else begin
      read_column  <= read_wrap ? 3'(read_sum - 4'(NUM_BANKS)) : 3'(read_sum);
      read_row     <= read_wrap ? next_row(read_row) : read_row;
      write_column <= write_wrap ? 3'(write_sum - 4'(NUM_BANKS)) : 3'(write_sum);
      write_row    <= write_wrap ? next_row(write_row) : write_row;
      count        <= count - COUNT_W'(pop_count) + COUNT_W'(writes);
      head_started <= head_started_next;
      head_offset  <= head_offset_next;
      lane_valid   <= lane_valid_next;
      group_eof    <= group_eof_next;
    end
  end

  always_ff @(posedge clk)
    head_remaining <= head_remaining_next;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < NUM_BANKS; c++) begin : g_column
      logic entry_clk;

      frb_clock_gate u_gate (
        .clk         (clk),
        .enable      (run_room && column_write_row[c][r]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      run_t stored;

      always_ff @(posedge entry_clk)
        stored <= column_data[c];

      assign entry[r][c] = stored;
    end
  end

  logic lane_clk;

  frb_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (|lane_valid_next),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_row_address <= lane_row_address_next;
    lane_row_offset  <= lane_row_offset_next;
    lane_column      <= lane_column_next;
    lane_bin_offset  <= lane_bin_offset_next;
    lane_bin_step    <= lane_bin_step_next;
    lane_gap_start   <= lane_gap_start_next;
    lane_gap_width   <= lane_gap_width_next;
    lane_parent      <= lane_parent_next;
  end

  assign busy = count != 0 || lane_valid != 0 || group_eof;

endmodule
