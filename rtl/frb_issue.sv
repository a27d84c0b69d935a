// ===========================================================================
// frb_issue.sv : in-order issue of bins to different banks
// ===========================================================================

module frb_issue
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             rst_n,

  input  logic [NUM_BANKS-1:0]             bin_valid,
  input  slot_bin_t [NUM_BANKS-1:0]        bin,
  input  logic                             bin_eof,

  input  logic [NUM_BANKS-1:0]             bank_afull,
  output logic                             issue_afull,

  output logic [NUM_BANKS-1:0]             issue_valid,
  output slot_bin_t [NUM_BANKS-1:0]        issue_bin,
  output logic                             issue_eof,

  output logic                             busy
);

  // The packer sees the almost-full flag one cycle late and three groups
  // are already in the packer and lane registers, so four groups of margin
  // are kept, and one more group lets bank conflicts settle without a stall.
  // The queue is NUM_BANKS columns wide: position p lies in column p mod
  // NUM_BANKS.
  localparam int ROWS       = 5;
  localparam int DEPTH      = ROWS * NUM_BANKS;
  localparam int COUNT_W    = 5;
  localparam int AFULL_OVER = DEPTH - 4 * NUM_BANKS;

  function automatic logic [ROWS-1:0] next_row(logic [ROWS-1:0] row);
    return {row[ROWS-2:0], row[ROWS-1]};
  endfunction

  // ------------------------------------------------------------------------
  // Bin stream: queue first, then the lane bins of this cycle
  // ------------------------------------------------------------------------
  // Every lane bin is appended to the queue, and the bins issued straight
  // from the lanes are passed over by the read position, so that the
  // queue writes do not wait for the issue decision.
  slot_bin_t [ROWS-1:0][NUM_BANKS-1:0] entry;
  logic [2:0]                          read_column;
  logic [ROWS-1:0]                     read_row;
  logic [2:0]                          write_column;
  logic [ROWS-1:0]                     write_row;
  logic [COUNT_W-1:0]                  count;
  logic [NUM_BANKS-1:0][ROWS-1:0]      column_read_row;
  logic [NUM_BANKS-1:0][ROWS-1:0]      column_write_row;
  slot_bin_t [NUM_BANKS-1:0]           column_head;
  slot_bin_t [NUM_BANKS-1:0]           column_data;
  logic [NUM_BANKS-1:0]                column_write;

  slot_bin_t [NUM_BANKS-1:0]           window;
  logic [NUM_BANKS-1:0]                window_valid;

  always_comb begin
    for (int c = 0; c < NUM_BANKS; c++) begin
      column_read_row[c]  = (3'(c) < read_column) ? next_row(read_row) : read_row;
      column_write_row[c] = (3'(c) < write_column) ? next_row(write_row) : write_row;
      column_head[c]      = '0;
      for (int r = 0; r < ROWS; r++)
        column_head[c] = column_head[c] | (column_read_row[c][r] ? entry[r][c] : '0);
      column_data[c]  = '0;
      column_write[c] = 1'b0;
      for (int v = 0; v < NUM_BANKS; v++)
        if (write_column == 3'(v)) begin
          column_data[c]  = bin[(c - v + NUM_BANKS) % NUM_BANKS];
          column_write[c] = bin_valid[(c - v + NUM_BANKS) % NUM_BANKS];
        end
    end
    for (int i = 0; i < NUM_BANKS; i++) begin
      window[i]       = '0;
      window_valid[i] = 1'b0;
      if (count > COUNT_W'(i)) begin
        window_valid[i] = 1'b1;
        for (int v = 0; v < NUM_BANKS; v++)
          if (read_column == 3'(v))
            window[i] = column_head[(v + i) % NUM_BANKS];
      end else begin
        for (int c = 0; c <= i; c++)
          if (count == COUNT_W'(c)) begin
            window[i]       = bin[i - c];
            window_valid[i] = bin_valid[i - c];
          end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Longest prefix in different banks
  // ------------------------------------------------------------------------
  logic                 stall;
  logic [NUM_BANKS-1:0] issue_next;
  logic [2:0]           issued;
  logic [2:0]           arrivals;

  always_comb begin
    stall = |bank_afull;
    for (int i = 0; i < NUM_BANKS; i++) begin
      issue_next[i] = !stall && window_valid[i];
      if (i > 0)
        issue_next[i] = issue_next[i] && issue_next[i-1];
      for (int j = 0; j < i; j++)
        issue_next[i] = issue_next[i] && window[j].bank != window[i].bank;
    end
    issued = '0;
    for (int i = 0; i < NUM_BANKS; i++)
      issued = issued + 3'(issue_next[i]);
    arrivals = '0;
    for (int k = 0; k < NUM_BANKS; k++)
      arrivals = arrivals + 3'(bin_valid[k]);
  end

  // ------------------------------------------------------------------------
  // End of frame, alone and after the frame's last bin
  // ------------------------------------------------------------------------
  // Nothing of the next frame arrives before ins_eof has left, because the
  // frame protocol holds new primitives until the trailer is taken. So the
  // marker waits only until the queue and the lane bins have drained.
  logic eof_pending;
  logic eof_fire;

  assign eof_fire = eof_pending && count == 0 && bin_valid == '0 && !stall;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  logic [COUNT_W-1:0] count_next;
  logic [3:0]         read_sum;
  logic [3:0]         write_sum;
  logic               read_wrap;
  logic               write_wrap;

  always_comb begin
    count_next = count + COUNT_W'(arrivals) - COUNT_W'(issued);
    read_sum   = 4'(read_column) + 4'(issued);
    write_sum  = 4'(write_column) + 4'(arrivals);
    read_wrap  = read_sum >= 4'(NUM_BANKS);
    write_wrap = write_sum >= 4'(NUM_BANKS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_column  <= '0;
      read_row     <= ROWS'(1);
      write_column <= '0;
      write_row    <= ROWS'(1);
      count       <= '0;
      eof_pending <= 1'b0;
      issue_afull <= 1'b0;
      issue_valid <= '0;
      issue_eof   <= 1'b0;
    end else begin
      read_column  <= read_wrap ? 3'(read_sum - 4'(NUM_BANKS)) : 3'(read_sum);
      read_row     <= read_wrap ? next_row(read_row) : read_row;
      write_column <= write_wrap ? 3'(write_sum - 4'(NUM_BANKS)) : 3'(write_sum);
      write_row    <= write_wrap ? next_row(write_row) : write_row;
      count       <= count_next;
      eof_pending <= (eof_pending && !eof_fire) || bin_eof;
      issue_afull <= count_next > COUNT_W'(AFULL_OVER);
      issue_valid <= issue_next;
      issue_eof   <= eof_fire;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < NUM_BANKS; c++) begin : g_column
      logic entry_clk;

      frb_clock_gate u_gate (
        .clk         (clk),
        .enable      (column_write[c] && column_write_row[c][r]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      slot_bin_t stored;

      always_ff @(posedge entry_clk)
        stored <= column_data[c];

      assign entry[r][c] = stored;
    end
  end

  logic issue_clk;

  frb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (|issue_next),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk)
    issue_bin <= window;

  assign busy = count != 0 || eof_pending || issue_valid != 0 || issue_eof;

endmodule
