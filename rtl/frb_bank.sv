// ===========================================================================
// frb_bank.sv : bin state, tail chunks and chunk queue of one bank
// ===========================================================================

module frb_bank
  import frb_pkg::*;
#(
  parameter int NUM_BANKS = 5,
  parameter int BANK      = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        ins_valid,
  input  logic [7:0]  ins_index,
  input  logic [15:0] ins_parent,
  input  logic        ins_eof,
  output logic        bank_afull,
  output logic        bank_ready,
  output logic        bank_sweep_done,
  output logic        head_valid,
  output chunk_word_t head_word,
  input  logic        head_pop
);

  // Once bank_afull is high, at most 3 + L more chunks arrive (bank input
  // register, crossbar station, issue register, L cycles of afull latency).
  // The level leaves room for L up to 4.
  localparam int QUEUE_DEPTH = 16;
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int AFULL_LEVEL = QUEUE_DEPTH - 6;

  // Queue entry without the constant fields of a list chunk
  typedef struct packed {
    logic [2:0]        count;
    logic [SLOT_W-1:0] slot;
    logic [63:0]       entries;
  } queue_entry_t;

  // ------------------------------------------------------------------------
  // Clear sweep after reset
  // ------------------------------------------------------------------------
  logic       clear_active;
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
    end
    else if (clear_active) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127)
        clear_active <= 1'b0;
    end
  end

  assign bank_ready = !clear_active;

  // ------------------------------------------------------------------------
  // End-of-frame sweep
  // ------------------------------------------------------------------------
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       sweep_issue;
  logic       sweep_last;
  logic       sweep_finish;

  assign sweep_issue = sweep_active && !bank_afull;

  // The done pulse trails the last partial chunk by one cycle, so that the
  // gather's registered empty flag already counts that chunk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active    <= 1'b0;
      sweep_index     <= '0;
      sweep_last      <= 1'b0;
      sweep_finish    <= 1'b0;
      bank_sweep_done <= 1'b0;
    end
    else begin
      if (ins_eof)
        sweep_active <= 1'b1;
      else if (sweep_issue && sweep_index == 8'd255)
        sweep_active <= 1'b0;
      if (sweep_issue)
        sweep_index <= sweep_index + 8'd1;
      sweep_last      <= sweep_issue && sweep_index == 8'd255;
      sweep_finish    <= sweep_last;
      bank_sweep_done <= sweep_finish;
    end
  end

  // ------------------------------------------------------------------------
  // Operation source, insertion or sweep
  // ------------------------------------------------------------------------
  logic       source_valid;
  logic       source_sweep;
  logic [7:0] source_index;
  logic [1:0] source_phase;

  assign source_valid = sweep_active ? sweep_issue : ins_valid;
  assign source_sweep = sweep_active;
  assign source_index = sweep_active ? sweep_index : ins_index;
  assign source_phase = 2'(source_index[1:0] * NUM_BANKS + BANK);

  // ------------------------------------------------------------------------
  // Bank input register
  // ------------------------------------------------------------------------
  logic        op_valid;
  logic        op_sweep;
  logic [7:0]  op_index;
  logic [15:0] op_parent;
  logic [1:0]  op_phase;

  // one-hot selects of the state half and of the tail word
  logic        op_read_low;
  logic        op_read_high;
  logic        op_forward_low;
  logic        op_forward_high;
  logic        op_tail_read0;
  logic        op_tail_read1;
  logic        op_tail_forward;

  logic        forward_state;
  logic        forward_tail;
  logic        op_clk;

  // The operation one cycle ahead writes its word at the edge that this
  // one's read samples, so the macro returns undefined data and the
  // operation ahead forwards its whole word instead.
  assign forward_state = op_valid && op_index[7:1] == source_index[7:1];
  assign forward_tail  = op_valid && !op_sweep && op_index == source_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_sweep <= 1'b0;
    end
    else begin
      op_valid <= source_valid;
      op_sweep <= source_sweep;
    end
  end

  frb_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (source_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_index        <= source_index;
    op_parent       <= ins_parent;
    op_phase        <= source_phase;
    op_read_low     <= !forward_state && !source_index[0];
    op_read_high    <= !forward_state && source_index[0];
    op_forward_low  <= forward_state && !source_index[0];
    op_forward_high <= forward_state && source_index[0];
    op_tail_read0   <= !forward_tail && !source_index[0];
    op_tail_read1   <= !forward_tail && source_index[0];
    op_tail_forward <= forward_tail;
  end

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------
  // State word: bin of even index in bits 31:0, odd index in bits 63:32.
  // Each half holds the count in bits 31:16 and the last parent in 15:0.
  logic [63:0] state_read;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;
  logic        state_write_enable;
  logic [6:0]  state_write_address;
  logic [63:0] tail_read0;
  logic [63:0] tail_read1;
  logic [63:0] tail_write_mask;
  logic [31:0] half_new;
  logic [3:0]  position_onehot;
  logic        mask_low;
  logic        mask_high;

  assign mask_low            = clear_active || !op_index[0];
  assign mask_high           = clear_active || op_index[0];
  assign state_write_enable  = op_valid || clear_active;
  assign state_write_address = clear_active ? clear_address : op_index[7:1];
  assign state_write_data    = {half_new, half_new};
  assign state_write_mask    = {{32{mask_high}}, {32{mask_low}}};

  assign tail_write_mask = {{16{position_onehot[3]}}, {16{position_onehot[2]}},
                            {16{position_onehot[1]}}, {16{position_onehot[0]}}};

  frb_sram_2p128x64 u_state (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (source_valid),
    .read_address  (source_index[7:1]),
    .read_data     (state_read),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask)
  );

  frb_sram_2p128x64 u_tail0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (source_valid && !source_index[0]),
    .read_address  (source_index[7:1]),
    .read_data     (tail_read0),
    .write_enable  (op_valid && !op_sweep && !op_index[0]),
    .write_address (op_index[7:1]),
    .write_data    ({4{op_parent}}),
    .write_mask    (tail_write_mask)
  );

  frb_sram_2p128x64 u_tail1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (source_valid && source_index[0]),
    .read_address  (source_index[7:1]),
    .read_data     (tail_read1),
    .write_enable  (op_valid && !op_sweep && op_index[0]),
    .write_address (op_index[7:1]),
    .write_data    ({4{op_parent}}),
    .write_mask    (tail_write_mask)
  );

  // ------------------------------------------------------------------------
  // Bin update
  // ------------------------------------------------------------------------
  logic [63:0] state_forward;
  logic [63:0] tail_forward;
  logic [31:0] half_old;
  logic [31:0] half_other;
  logic [63:0] tail_old;
  logic [63:0] tail_new;
  logic [15:0] count;
  logic [15:0] count_increment;
  logic [15:0] count_new;
  logic        count_nonzero;
  logic        parent_equal;
  logic        drop;
  logic [2:0]  position_sum;
  logic [1:0]  position;
  logic        first_chunk;

  // forwarding merged with the bin select
  assign half_old = ({32{op_read_low}}     & state_read[31:0])
                  | ({32{op_read_high}}    & state_read[63:32])
                  | ({32{op_forward_low}}  & state_forward[31:0])
                  | ({32{op_forward_high}} & state_forward[63:32]);

  assign half_other = ({32{op_read_low}}     & state_read[63:32])
                    | ({32{op_read_high}}    & state_read[31:0])
                    | ({32{op_forward_low}}  & state_forward[63:32])
                    | ({32{op_forward_high}} & state_forward[31:0]);

  assign tail_old = ({64{op_tail_read0}}   & tail_read0)
                  | ({64{op_tail_read1}}   & tail_read1)
                  | ({64{op_tail_forward}} & tail_forward);

  // compare and increment in parallel
  assign count           = half_old[31:16];
  assign count_nonzero   = |count;
  assign parent_equal    = half_old[15:0] == op_parent;
  assign drop            = count_nonzero && parent_equal;
  // The count steps from 65,535 to 4, not 0, so that the drop test and the
  // first-chunk test stay right in a bin that takes over 65,535 insertions.
  assign count_increment = (&count) ? 16'd4 : count + 16'd1;
  assign count_new       = drop ? count : count_increment;

  // entry position and first chunk
  assign position_sum = {1'b0, count[1:0]} + {1'b0, op_phase};
  assign position     = position_sum[1:0];
  assign first_chunk  = count[15:2] == 14'd0 && !position_sum[2];

  always_comb begin
    for (int entry = 0; entry < 4; entry++)
      position_onehot[entry] = position == 2'(entry);
  end

  // A sweep and the clear write zero. A dropped insertion rewrites the same
  // state, and its tail write lands on the next free entry, which no chunk
  // holds before a later insertion overwrites it.
  assign half_new = (clear_active || op_sweep) ? 32'd0 : {count_new, op_parent};

  always_comb begin
    for (int entry = 0; entry < 4; entry++)
      tail_new[16*entry +: 16] = position_onehot[entry] ? op_parent : tail_old[16*entry +: 16];
  end

  // ------------------------------------------------------------------------
  // Forwarding registers
  // ------------------------------------------------------------------------
  logic state_forward_clk;
  logic tail_forward_clk;

  frb_clock_gate u_state_forward_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (state_forward_clk)
  );

  frb_clock_gate u_tail_forward_gate (
    .clk         (clk),
    .enable      (op_valid && !op_sweep),
    .test_enable (scan_en),
    .gated_clk   (tail_forward_clk)
  );

  always_ff @(posedge state_forward_clk) begin
    state_forward <= op_index[0] ? {half_new, half_other} : {half_other, half_new};
  end

  always_ff @(posedge tail_forward_clk) begin
    tail_forward <= tail_new;
  end

  // ------------------------------------------------------------------------
  // Completed and partial chunks
  // ------------------------------------------------------------------------
  // A bin's first chunk starts at position phase, later ones at 0. A full
  // chunk ends at position 3, a partial one just below the next position,
  // and both are moved down to entry field 0. Both forms of each are built
  // ahead of the late first-chunk select. A full chunk is pushed only when
  // the parent lands in position 3, so its data takes that position as given.
  logic         push;
  logic [63:0]  full_later;
  logic [63:0]  full_first;
  logic [63:0]  partial_later;
  logic [63:0]  partial_first;
  logic [63:0]  shifted_old;
  logic [3:0]   keep_later;
  logic [3:0]   keep_first;
  logic [2:0]   count_later;
  logic [2:0]   count_first;
  queue_entry_t push_entry;

  assign push = op_valid && (op_sweep ? (count_nonzero && position != 2'd0)
                                      : (!drop && position == 2'd3));

  assign full_later  = {op_parent, tail_old[47:0]};
  assign full_first  = full_later >> {op_phase, 4'd0};
  assign shifted_old = tail_old >> {op_phase, 4'd0};

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      keep_later[entry] = 2'(entry) < position;
      keep_first[entry] = 2'(entry) < count[1:0];
      partial_later[16*entry +: 16] = keep_later[entry] ? tail_old[16*entry +: 16] : 16'd0;
      partial_first[16*entry +: 16] = keep_first[entry] ? shifted_old[16*entry +: 16] : 16'd0;
    end
  end

  assign count_later = op_sweep ? {1'b0, position} : 3'd4;
  assign count_first = op_sweep ? {1'b0, count[1:0]} : 3'd4 - {1'b0, op_phase};

  always_comb begin
    if (first_chunk) begin
      push_entry.entries = op_sweep ? partial_first : full_first;
      push_entry.count   = count_first;
    end
    else begin
      push_entry.entries = op_sweep ? partial_later : full_later;
      push_entry.count   = count_later;
    end
    push_entry.slot = 10'(op_index * NUM_BANKS + BANK);
  end

  // ------------------------------------------------------------------------
  // Chunk queue
  // ------------------------------------------------------------------------
  // The head register faces the gather. Behind it a ring of STORE_DEPTH
  // entries; a push goes straight to the head when the ring is empty.
  queue_entry_t             store [STORE_DEPTH];
  queue_entry_t             head_entry;
  queue_entry_t             store_head;
  logic [3:0]               write_pointer;
  logic [3:0]               read_pointer;
  logic [4:0]               store_count;
  logic [4:0]               occupancy;
  logic [4:0]               occupancy_next;
  logic                     pop;
  logic                     head_free;
  logic                     head_load;
  logic                     head_from_store;
  logic                     store_write;
  logic                     head_clk;
  logic [STORE_DEPTH-1:0]   store_clk;

  assign pop             = head_pop && head_valid;
  assign head_free       = !head_valid || pop;
  assign head_from_store = store_count != 5'd0;
  assign head_load       = head_free && (head_from_store || push);
  assign store_write     = push && !(head_free && !head_from_store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
    end
    else begin
      if (head_free)
        head_valid <= head_from_store || push;
      if (store_write)
        write_pointer <= (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      if (head_free && head_from_store)
        read_pointer <= (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      store_count <= store_count + 5'(store_write) - 5'(head_free && head_from_store);
    end
  end

  always_comb begin
    store_head = '0;
    for (int item = 0; item < STORE_DEPTH; item++)
      if (read_pointer == 4'(item))
        store_head = store[item];
  end

  // head register
  frb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_from_store ? store_head : push_entry;
  end

  assign head_word.occupied = head_valid;
  assign head_word.reserved = 1'b0;
  assign head_word.kind     = KIND_LIST;
  assign head_word.count    = head_entry.count;
  assign head_word.slot     = head_entry.slot;
  assign head_word.entries  = head_entry.entries;

  // ring entries
  for (genvar item = 0; item < STORE_DEPTH; item++) begin : g_store
    queue_entry_t stored;

    frb_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write && write_pointer == 4'(item)),
      .test_enable (scan_en),
      .gated_clk   (store_clk[item])
    );

    always_ff @(posedge store_clk[item]) begin
      stored <= push_entry;
    end

    assign store[item] = stored;
  end

  // ------------------------------------------------------------------------
  // Almost full
  // ------------------------------------------------------------------------
  assign occupancy      = 5'(head_valid) + store_count;
  assign occupancy_next = occupancy + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_afull <= 1'b0;
    else
      bank_afull <= occupancy_next >= 5'(AFULL_LEVEL);
  end

endmodule
