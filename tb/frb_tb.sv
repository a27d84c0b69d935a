// ===========================================================================
// frb_tb.sv : self-checking testbench of the tile binner
// ===========================================================================

`timescale 1ns / 1ps

module frb_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  // NUM_BANKS cannot be seen at the ports, so the planned size is stated here
  localparam int NUM_BANKS     = 5;
  localparam int LATENCY_LIMIT = 13;
  localparam int RESET_DEPTH   = 3;
  localparam int RESET_MINIMUM = RESET_DEPTH + 2;
  localparam int SWEEP_LIMIT   = 140;
  localparam int BUILD_LIMIT   = 240;
  localparam int STALL_LIMIT   = 3000;
  localparam int DRAIN_CYCLES  = 64;
  localparam int MESSAGE_LIMIT = 40;
  localparam int LIST_LIMIT    = 8;

  localparam logic [3:0] TYPE_PRIMITIVE     = 4'h1;
  localparam logic [3:0] TYPE_CONFIGURATION = 4'h2;
  localparam logic [3:0] TYPE_END_OF_FRAME  = 4'h3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  localparam int RESET_AFTER_DELAY  = 0;
  localparam int RESET_ON_HELD_BEAT = 1;

  // =========================================================================
  // Clock and design
  // =========================================================================

  real  period_ns = 0.9375;
  logic clk       = 1'b0;

  logic         rst_n       = 1'b0;
  logic         prim_valid  = 1'b0;
  logic [95:0]  prim_data   = '0;
  logic         prim_ready;
  logic         chunk_valid;
  logic [159:0] chunk_data;
  logic         chunk_ready = 1'b0;
  logic [7:0]   scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  frb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .prim_valid  (prim_valid),
    .prim_data   (prim_data),
    .prim_ready  (prim_ready),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_ready (chunk_ready),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Case file contents
  // =========================================================================

  string test_name = "";
  string case_path = "";
  int    seed_arg  = 0;

  int case_seed        = 1;
  int ready_mode       = READY_ALWAYS;
  int ready_percent    = 100;
  int withdraw_percent = 0;
  int max_cycles       = 100000;

  // driver records: packet number, gap and owed trailer; reset trigger, argument and length; cycles
  byte         record_kind   [$];
  logic [95:0] record_word   [$];
  int          record_first  [$];
  int          record_second [$];
  int          record_third  [$];

  // packets in record order, lost ones included
  int packet_accept_edge [$];
  int packet_insertions  [$];
  bit packet_lost        [$];
  int window_first       = -1;
  int window_last        = -1;

  // expected list chunks, grouped by frame and slot in list order
  logic [79:0] expect_word [$];
  int          expect_by   [$];
  int          slot_head   [int];
  int          slot_stop   [int];

  // expected frames
  logic [79:0] frame_trailer  [$];
  bit          frame_cut      [$];
  int          frame_expected [$];
  int          frame_received [$];

  // =========================================================================
  // Monitor state
  // =========================================================================

  int edge_count       = 0;
  int accepted_total   = 0;
  int last_accepted    = -1;
  int offer_index      = -1;
  int chunks_taken     = 0;
  int trailers_taken   = 0;
  int frame_index      = 0;
  int last_progress    = 0;
  int worst_latency    = -1;
  int worst_latency_by = -1;
  int latency_count [int];
  int last_beat_edge   = -1;

  logic [7:0]   reset_history  = '1;
  bit           reset_acted    = 1'b0;
  bit           stream_started = 1'b0;
  int           ready_deadline = -1;
  bit           await_trailer  = 1'b0;
  bit           expect_low     = 1'b0;
  int           build_deadline = -1;
  bit           held           = 1'b0;
  logic [159:0] held_data      = '0;
  int           reset_count    = 0;
  int           resets_seen    = 0;
  bit           access_wanted  = 1'b0;
  int           first_accesses = 0;

  // driver state
  int offer_record = 0;
  int hold_until   = 0;
  bit hold_forever = 1'b0;
  int pulse_edge   = -1;
  int burst_left   = 0;
  bit burst_level  = 1'b1;

  // =========================================================================
  // Messages and the end of the run
  // =========================================================================

  int errors   = 0;
  bit finished = 1'b0;

  function automatic void error(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR edge %0d: %s", edge_count, text);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("ERROR further messages suppressed");
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d edges, %0d packets accepted, %0d chunks and %0d trailers taken, %0d errors",
             test_name, edge_count, accepted_total, chunks_taken, trailers_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // =========================================================================
  // Case file reader
  // =========================================================================

  function automatic void add_packet(byte kind, logic [95:0] word, int gap, int owes);
    record_kind.push_back(kind);
    record_word.push_back(word);
    record_first.push_back(packet_accept_edge.size());
    record_second.push_back(gap);
    record_third.push_back(owes);
    packet_accept_edge.push_back(-1);
    packet_insertions.push_back(0);
    packet_lost.push_back(kind == "L");
  endfunction

  // chunks of one bin must arrive in the file together, in list order
  function automatic bit add_chunk(int frame, int slot, logic [79:0] word, int by);
    int key;
    if (frame != frame_trailer.size() - 1 || slot < 0 || slot >= 2048)
      return 0;
    key = frame * 2048 + slot;
    if (!slot_head.exists(key)) begin
      slot_head[key] = expect_word.size();
      slot_stop[key] = expect_word.size();
    end
    if (slot_stop[key] != expect_word.size())
      return 0;
    expect_word.push_back(word);
    expect_by.push_back(by);
    slot_stop[key] = expect_word.size();
    frame_expected[frame]++;
    return 1;
  endfunction

  function automatic void read_case();
    int          handle;
    bit          understood;
    int          line_number;
    string       line;
    logic [95:0] word;
    logic [95:0] packet;
    logic [79:0] wide;
    int          field1;
    int          field2;
    int          field3;
    int          field4;
    int          field5;
    int          field6;
    int          items;
    logic [15:0] parents [LIST_LIMIT];

    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      error($sformatf("cannot open %s", case_path));
      finish_run();
      return;
    end

    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#")
        continue;
      understood = 0;
      case (line[0])
        "H": begin
          understood = $sscanf(line, "H %d %d %d %d %d", case_seed, ready_mode, ready_percent,
                           withdraw_percent, max_cycles) == 5;
        end
        "P", "L": begin
          if (line[0] == "P")
            understood = $sscanf(line, "P %h %d %d", word, field1, field2) == 3;
          else begin
            understood = $sscanf(line, "L %h", word) == 1;
            field1 = 0;
            field2 = 0;
          end
          add_packet(line[0], word, field1, field2);
        end
        "S": begin
          items = $sscanf(line, "S %h %d %d %d %h %h %h %h %h %h %h %h", word, field1, field2, field3,
                          parents[0], parents[1], parents[2], parents[3],
                          parents[4], parents[5], parents[6], parents[7]);
          understood = items == 4 + LIST_LIMIT && field3 >= 1 && field3 <= LIST_LIMIT;
          understood = understood && field2 >= 1 && word[95:92] == TYPE_PRIMITIVE;
          if (understood)
            for (int k = 0; k < field2; k++) begin
              packet         = word;
              packet[91:76]  = parents[k % field3];
              packet[75:60]  = word[75:60] + 16'(k);
              add_packet("P", packet, k == 0 ? field1 : 0, 0);
            end
        end
        "R", "Q", "W", "M": begin
          field1 = 0;
          field2 = 0;
          field3 = 0;
          case (line[0])
            "R": understood = $sscanf(line, "R %d %d %d", field1, field2, field3) == 3;
            "Q": understood = $sscanf(line, "Q %d", field1) == 1;
            "W": understood = $sscanf(line, "W %d", field1) == 1;
            default: begin
              understood = $sscanf(line, "M %d %d", field1, field2) == 2;
              window_first = field1;
              window_last  = field2;
            end
          endcase
          record_kind.push_back(line[0]);
          record_word.push_back('0);
          record_first.push_back(field1);
          record_second.push_back(field2);
          record_third.push_back(field3);
        end
        "F": begin
          understood = $sscanf(line, "F %d %d %h", field1, field2, wide) == 3 && field1 == frame_trailer.size();
          frame_trailer.push_back(wide);
          frame_cut.push_back(field2 != 0);
          frame_expected.push_back(0);
          frame_received.push_back(0);
        end
        "C": begin
          understood = $sscanf(line, "C %d %d %h %d", field1, field2, wide, field4) == 4;
          understood = understood && add_chunk(field1, field2, wide, field4);
        end
        "E": begin
          items = $sscanf(line, "E %d %d %d %d %d %d %h %h %h %h %h %h %h %h", field1, field2, field3, field4,
                          field5, field6, parents[0], parents[1], parents[2], parents[3],
                          parents[4], parents[5], parents[6], parents[7]);
          understood = items == 6 + LIST_LIMIT && field6 >= 1 && field6 <= LIST_LIMIT;
          understood = understood && field3 >= 1 && field2 >= 0 && field2 < 1024;
          for (int j = 0; understood && j < field3; j++) begin
            wide         = '0;
            wide[79]     = 1'b1;
            wide[76:74]  = 3'd4;
            wide[73:64]  = 10'(field2);
            for (int i = 0; i < 4; i++)
              wide[16 * i +: 16] = parents[(4 * j + i) % field6];
            understood = add_chunk(field1, field2, wide, field4 + field5 * j);
          end
        end
        "N": begin
          understood = $sscanf(line, "N %d %d", field1, field2) == 2 && field1 < packet_insertions.size();
          if (understood)
            packet_insertions[field1] = field2;
        end
        default: understood = 0;
      endcase
      if (!understood)
        error($sformatf("%s line %0d not understood: %s", case_path, line_number, line));
    end
    $fclose(handle);

    if (record_kind.size() == 0 || frame_trailer.size() == 0)
      error($sformatf("%s holds no stimulus or no expected frame", case_path));
  endfunction

  // =========================================================================
  // Pseudo-random pacing, independent of the simulator's generator
  // =========================================================================

  logic [31:0] lfsr = 32'h1;

  function automatic int random_below(int limit);
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return int'(lfsr % limit);
  endfunction

  // =========================================================================
  // Word checks
  // =========================================================================

  function automatic void take_word(logic [79:0] word);
    int   slot;
    int   key;
    int   head;
    int   by;
    int   latency;

    if (word[78])
      error($sformatf("reserved bit set in word %h", word));
    if (frame_index >= frame_trailer.size()) begin
      error($sformatf("word %h after the last expected frame", word));
      return;
    end

    // trailer
    if (word[77]) begin
      trailers_taken++;
      if (frame_cut[frame_index])
        error($sformatf("trailer %h for frame %0d, which reset abandons", word, frame_index));
      else if (word !== frame_trailer[frame_index])
        error($sformatf("frame %0d trailer %h, expected %h", frame_index, word, frame_trailer[frame_index]));
      if (frame_received[frame_index] != frame_expected[frame_index])
        error($sformatf("frame %0d trailer after %0d of %0d chunks", frame_index,
                        frame_received[frame_index], frame_expected[frame_index]));
      await_trailer = 1'b0;
      frame_index++;
      return;
    end

    // list chunk
    chunks_taken++;
    slot = int'(word[73:64]);
    key  = frame_index * 2048 + slot;
    if (!slot_head.exists(key) || slot_head[key] == slot_stop[key]) begin
      error($sformatf("frame %0d slot %0d: unexpected chunk %h", frame_index, slot, word));
      return;
    end
    head = slot_head[key];
    if (word !== expect_word[head])
      error($sformatf("frame %0d slot %0d: chunk %h, expected %h", frame_index, slot, word, expect_word[head]));
    slot_head[key] = head + 1;
    frame_received[frame_index]++;

    by = expect_by[head];
    if (by >= 0) begin
      if (packet_accept_edge[by] < 0)
        error($sformatf("frame %0d slot %0d: chunk before its primitive %0d was accepted", frame_index, slot, by));
      else begin
        latency = edge_count - packet_accept_edge[by];
        if (latency_count.exists(latency))
          latency_count[latency]++;
        else
          latency_count[latency] = 1;
        if (latency > worst_latency) begin
          worst_latency    = latency;
          worst_latency_by = by;
        end
      end
    end
  endfunction

  function automatic void take_beat(logic [159:0] beat);
    if ($isunknown(beat)) begin
      error($sformatf("unknown bits in a taken beat %h", beat));
      return;
    end
    if (!beat[79])
      error($sformatf("beat without word 0: %h", beat));
    else
      take_word(beat[79:0]);
    if (beat[159])
      take_word(beat[159:80]);
    else if (beat[159:80] != '0)
      error($sformatf("unoccupied word 1 is not zero: %h", beat[159:80]));
    if (!beat[79] && beat[79:0] != '0)
      error($sformatf("unoccupied word 0 is not zero: %h", beat[79:0]));
  endfunction

  // =========================================================================
  // Monitor: every check at every rising edge, on values sampled before it
  // =========================================================================

  always @(posedge clk) begin
    bit reset_value;
    bit reset_start;
    bit beat_taken;
    bit packet_taken;

    edge_count++;

    // values sampled now are reset values when rst_n was low four edges ago
    reset_value  = reset_history[3] == 1'b0;
    reset_start  = reset_value && reset_history[4] == 1'b1;
    if (reset_value)
      reset_acted = 1'b1;
    beat_taken   = chunk_valid === 1'b1 && chunk_ready === 1'b1 && !reset_value && reset_acted;
    packet_taken = prim_valid === 1'b1 && prim_ready === 1'b1 && reset_acted;

    if (reset_acted) begin
      // known handshakes
      if ($isunknown(prim_ready))
        error("prim_ready unknown");
      if ($isunknown(chunk_valid))
        error("chunk_valid unknown");
      if (chunk_valid === 1'b0 && chunk_data !== '0)
        error($sformatf("chunk_data %h while chunk_valid is low", chunk_data));

      // reset in effect
      if (reset_value && (prim_ready !== 1'b0 || chunk_valid !== 1'b0))
        error($sformatf("prim_ready %b chunk_valid %b while reset is in effect", prim_ready, chunk_valid));

      // a reset of the stream abandons the current frame and its trailer
      if (reset_start && stream_started) begin
        resets_seen++;
        await_trailer  = 1'b0;
        expect_low     = 1'b0;
        build_deadline = -1;
        if (frame_index < frame_cut.size() && frame_cut[frame_index])
          frame_index++;
        else
          error($sformatf("reset took effect in frame %0d, which was to end with a trailer", frame_index));
      end

      // prim_ready after the clear sweep, with the bench's offer taken in that first cycle
      if (ready_deadline >= 0 && !reset_value) begin
        if (prim_ready === 1'b1) begin
          ready_deadline = -1;
          if (access_wanted && !packet_taken)
            error("no packet offered in the first cycle of prim_ready after reset");
          if (access_wanted)
            first_accesses++;
          access_wanted = 1'b0;
        end
        else if (edge_count > ready_deadline) begin
          error($sformatf("prim_ready still low %0d cycles after reset", SWEEP_LIMIT));
          ready_deadline = -1;
        end
      end

      // prim_ready held low behind an end of frame or configuration
      if (expect_low && prim_ready !== 1'b0)
        error("prim_ready high at the edge after an end of frame or configuration was accepted");
      expect_low = 1'b0;
      if (await_trailer && prim_ready === 1'b1)
        error($sformatf("prim_ready high before the trailer of frame %0d was taken", frame_index));
      if (build_deadline >= 0) begin
        if (prim_ready === 1'b1)
          build_deadline = -1;
        else if (await_trailer)
          build_deadline = edge_count + BUILD_LIMIT + 2;
        else if (edge_count > build_deadline) begin
          error($sformatf("prim_ready still low %0d cycles after the configuration", BUILD_LIMIT));
          build_deadline = -1;
        end
      end

      // a beat offered and not taken stays as it is
      if (held && !reset_value && (chunk_valid !== 1'b1 || chunk_data !== held_data))
        error($sformatf("beat changed or withdrawn before it was taken: %h, now valid %b %h",
                        held_data, chunk_valid, chunk_data));
    end

    // chunk port
    held = 1'b0;
    if (chunk_valid === 1'b1 && !reset_value && reset_acted) begin
      if ($isunknown(chunk_data))
        error("unknown bits in chunk_data while chunk_valid is high");
      if (chunk_ready !== 1'b1) begin
        held      = 1'b1;
        held_data = chunk_data;
      end
    end
    if (beat_taken) begin
      take_beat(chunk_data);
      last_progress  = edge_count;
      last_beat_edge = edge_count;
    end

    // primitive port
    if (packet_taken) begin
      last_progress = edge_count;
      if (offer_index < 0)
        error("a packet was accepted while the bench offered none");
      else begin
        accepted_total++;
        last_accepted = offer_index;
        packet_accept_edge[offer_index] = edge_count;
        if (prim_data[95:92] == TYPE_CONFIGURATION || prim_data[95:92] == TYPE_END_OF_FRAME)
          expect_low = 1'b1;
        if (prim_data[95:92] == TYPE_CONFIGURATION)
          build_deadline = edge_count + BUILD_LIMIT + 2;
        if (record_third[offer_record] != 0)
          await_trailer = 1'b1;
      end
    end

    // rst_n sampled at this edge
    if (rst_n === 1'b1 && reset_history[0] == 1'b0)
      ready_deadline = edge_count - 1 + RESET_DEPTH + SWEEP_LIMIT + 1;
    reset_history = {reset_history[6:0], rst_n === 1'b1};

    // watchdogs
    if (!finished && edge_count > max_cycles) begin
      error($sformatf("watchdog: %0d edges", max_cycles));
      finish_run();
    end
    if (!finished && edge_count - last_progress > STALL_LIMIT) begin
      error($sformatf("no transfer on either port for %0d cycles, frame %0d", STALL_LIMIT, frame_index));
      finish_run();
    end
  end

  // =========================================================================
  // Driver: every input changes just after a falling edge
  // =========================================================================

  function automatic void drive_ready();
    bit level;
    case (ready_mode)
      READY_RANDOM: level = random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = random_below(100) < ready_percent;
          burst_left  = 1 + random_below(burst_level ? 24 : 12);
        end
        burst_left--;
        level = burst_level;
      end
      default: level = 1'b1;
    endcase
    if (hold_forever || edge_count + 1 < hold_until)
      level = 1'b0;
    if (edge_count + 1 == pulse_edge)
      level = 1'b1;
    chunk_ready = level;
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    drive_ready();
    if (!prim_valid)
      prim_data = {lfsr, lfsr, lfsr};
  endtask

  task automatic idle(int cycles);
    prim_valid  = 1'b0;
    offer_index = -1;
    repeat (cycles)
      next_cycle();
  endtask

  // offer one packet until it is taken, withdrawing or changing it only while prim_ready is low
  task automatic offer_packet(int record);
    int index;
    index = record_first[record];
    idle(record_second[record]);
    forever begin
      if (prim_ready !== 1'b1 && withdraw_percent > 0 && random_below(100) < withdraw_percent) begin
        offer_index = -1;
        prim_valid  = random_below(2) == 0;
        prim_data   = {lfsr, ~lfsr, lfsr};
      end
      else begin
        offer_index  = index;
        offer_record = record;
        prim_valid   = 1'b1;
        prim_data    = record_word[record];
      end
      next_cycle();
      if (last_accepted == index)
        break;
    end
    prim_valid  = 1'b0;
    offer_index = -1;
  endtask

  // reset event with the packets offered while it takes effect
  task automatic apply_reset(int record, output int next_record);
    int trigger;
    int argument;
    int length;
    int first_low;
    int lost;
    int waited;

    trigger  = record_first[record];
    argument = record_second[record];
    length   = record_third[record];
    lost     = record + 1;

    if (trigger == RESET_ON_HELD_BEAT) begin
      hold_forever = 1'b1;
      waited       = 0;
      while (chunk_valid !== 1'b1 && waited < 2000) begin
        idle(1);
        waited++;
      end
      if (chunk_valid !== 1'b1)
        error("no beat to hold for the reset");
      if (argument >= 0)
        pulse_edge = edge_count + 1 + argument;
      chunk_ready = argument == 0;
    end
    else
      idle(argument);

    reset_count++;
    rst_n     = 1'b0;
    first_low = edge_count + 1;
    for (int cycle = 0; cycle < length; cycle++) begin
      if (edge_count < first_low + RESET_DEPTH && lost < record_kind.size() && record_kind[lost] == "L") begin
        offer_index  = record_first[lost];
        offer_record = lost;
        prim_valid   = 1'b1;
        prim_data    = record_word[lost];
      end
      else begin
        prim_valid  = 1'b0;
        offer_index = -1;
      end
      next_cycle();
      if (lost < record_kind.size() && record_kind[lost] == "L" && last_accepted == record_first[lost])
        lost++;
    end
    rst_n        = 1'b1;
    prim_valid   = 1'b0;
    offer_index  = -1;
    if (trigger == RESET_ON_HELD_BEAT && argument >= 0 && pulse_edge != last_beat_edge)
      error($sformatf("held beat not taken at edge %0d, %0d after rst_n was first low", pulse_edge, argument));
    if (trigger == RESET_ON_HELD_BEAT && last_beat_edge >= first_low)
      $display("reset first low at edge %0d for %0d edges, held beat taken at edge %0d", first_low, length,
               last_beat_edge);
    else if (trigger == RESET_ON_HELD_BEAT)
      $display("reset first low at edge %0d for %0d edges, beat held throughout", first_low, length);
    hold_forever = 1'b0;
    hold_until   = 0;
    pulse_edge   = -1;
    while (lost < record_kind.size() && record_kind[lost] == "L")
      lost++;
    next_record   = lost;
    access_wanted = lost < record_kind.size() && record_kind[lost] == "P";

    // a second reset needs rst_n high at one edge at least to count as its own
    idle(1);
  endtask

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin
    int record;
    int waited;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed_arg))
      case_path = $sformatf("tests/cases/%s_%0d.txt", test_name, seed_arg);
    else
      case_path = $sformatf("tests/cases/%s.txt", test_name);
    read_case();
    lfsr = 32'h9E3779B9 ^ case_seed;
    if (errors != 0)
      finish_run();

    // reset from the start, then the records in order
    rst_n = 1'b0;
    idle(2 * RESET_MINIMUM);
    rst_n = 1'b1;
    stream_started = 1'b1;

    record = 0;
    while (record < record_kind.size() && !finished) begin
      case (record_kind[record])
        "P": begin
          offer_packet(record);
          record++;
        end
        "R": apply_reset(record, record);
        "Q": begin
          hold_forever = record_first[record] < 0;
          hold_until   = record_first[record] > 0 ? edge_count + 1 + record_first[record] : 0;
          record++;
        end
        "W": begin
          idle(record_first[record]);
          record++;
        end
        default: record++;
      endcase
    end

    // every expected frame out, then nothing more
    waited = 0;
    while (frame_index < frame_trailer.size() && waited < 20000) begin
      idle(1);
      waited++;
    end
    idle(DRAIN_CYCLES);
    check_end();
    finish_run();
  end

  // =========================================================================
  // End of run checks and figures
  // =========================================================================

  function automatic void check_end();
    int   insertions;
    int   cycles;
    real  rate;

    if (frame_index != frame_trailer.size())
      error($sformatf("%0d of %0d frames complete at the end", frame_index, frame_trailer.size()));
    if (resets_seen != reset_count)
      error($sformatf("%0d resets applied, %0d seen to take effect", reset_count, resets_seen));
    if (reset_count != 0)
      $display("%0d resets, %0d packets taken in the first cycle of prim_ready after a reset",
               reset_count, first_accesses);
    for (int index = 0; index < packet_accept_edge.size(); index++)
      if (packet_accept_edge[index] < 0 && !packet_lost[index])
        error($sformatf("packet %0d never accepted", index));

    if (test_name == "workload") begin
      if (window_first < 0 || window_last <= window_first || packet_accept_edge[window_last] < 0) begin
        error("no measurement window");
        return;
      end
      insertions = 0;
      for (int index = window_first; index < window_last; index++)
        insertions += packet_insertions[index];
      cycles = packet_accept_edge[window_last] - packet_accept_edge[window_first];
      rate   = real'(insertions) / real'(cycles);
      $display("workload window: %0d insertions in %0d cycles", insertions, cycles);
      $display("FIGURE insertions_per_cycle %.3f", rate);
      $display("FIGURE banks %0d", NUM_BANKS);
    end

    if (test_name == "latency") begin
      if (worst_latency < 0)
        error("no chunk completed by a primitive");
      else begin
        foreach (latency_count[latency])
          $display("latency %0d cycles: %0d chunks", latency, latency_count[latency]);
        $display("worst latency %0d cycles, chunk completed by packet %0d", worst_latency, worst_latency_by);
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (worst_latency > LATENCY_LIMIT)
          error($sformatf("latency %0d cycles, above %0d", worst_latency, LATENCY_LIMIT));
      end
    end
  endfunction

endmodule
