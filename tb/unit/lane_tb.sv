// Lane unit bench

module lane_tb;
  import qmux_pkg::*;

  localparam int BUFFER_BYTES = 32768;
  localparam int WATCHDOG_CYCLES = 400000;

  typedef enum int {
    KIND_ALIGNED,
    KIND_UNALIGNED,
    KIND_ONE,
    KIND_SIXTEEN,
    KIND_OFFSET12,
    KIND_SEVENTEEN,
    KIND_LONG,
    KIND_CONTROL,
    KIND_ZERO,
    KIND_STREAM,
    KIND_MIXED
  } kind_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALL_START,
    READY_BURSTS,
    READY_ALTERNATE,
    READY_MID_STALL,
    READY_DUTY
  } ready_mode_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_DROP,
    FAULT_FLIP,
    FAULT_PULSE,
    FAULT_STEP,
    FAULT_STALE
  } fault_t;

  typedef struct {
    int tbs;
    int pointer;
    int length;
    int tag;
  } grant_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  // walker side
  logic         dispatch = 1'b0;
  logic [17:0]  dispatch_tbs = '0;
  logic [8:0]   dispatch_pointer = '0;
  logic [8:0]   dispatch_length = '0;
  logic [22:0]  dispatch_tag = '0;
  logic         lane_free;
  logic         list_req_valid;
  logic [8:0]   list_req_entry;
  logic         list_req_slot;
  logic         list_req_grant;
  logic         list_rsp_valid;
  logic         list_rsp_slot;
  logic [63:0]  list_rsp_data;
  logic         bank_req_valid;
  logic [2:0]   bank_req_bank;
  logic [7:0]   bank_req_row;
  logic         bank_grant;
  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic         step_has_word;
  logic [3:0]   step_offset;
  logic [4:0]   step_data_bytes;
  logic [1:0]   step_header_bytes;
  logic [23:0]  step_header;
  logic [22:0]  step_tag;
  logic         step_pulse;
  logic         beat_pulse;
  logic         truncated;
  logic         walker_busy;

  // packer side
  logic         word_valid;
  logic [127:0] word_data;
  logic         block_done;
  logic         enc_ready = 1'b0;
  logic         enc_valid;
  logic [127:0] enc_data;
  logic         enc_sop;
  logic         enc_eop;
  logic [4:0]   enc_bytes;
  logic [22:0]  enc_tag;
  logic         packer_busy;

  qmux_walker #(
    .LANE (0)
  ) walker (
    .clk               (clk),
    .rst               (rst),
    .dispatch          (dispatch),
    .dispatch_tbs      (dispatch_tbs),
    .dispatch_pointer  (dispatch_pointer),
    .dispatch_length   (dispatch_length),
    .dispatch_tag      (dispatch_tag),
    .lane_free         (lane_free),
    .list_req_valid    (list_req_valid),
    .list_req_entry    (list_req_entry),
    .list_req_slot     (list_req_slot),
    .list_req_grant    (list_req_grant),
    .list_rsp_valid    (list_rsp_valid),
    .list_rsp_slot     (list_rsp_slot),
    .list_rsp_data     (list_rsp_data),
    .bank_req_valid    (bank_req_valid),
    .bank_req_bank     (bank_req_bank),
    .bank_req_row      (bank_req_row),
    .bank_grant        (bank_grant),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_has_word     (step_has_word),
    .step_offset       (step_offset),
    .step_data_bytes   (step_data_bytes),
    .step_header_bytes (step_header_bytes),
    .step_header       (step_header),
    .step_tag          (step_tag),
    .step_pulse        (step_pulse),
    .beat_pulse        (beat_pulse),
    .truncated         (truncated),
    .busy              (walker_busy),
    .credits_full      ()
  );

  qmux_packer packer (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (rst),
    .scan_en           (1'b0),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_has_word     (step_has_word),
    .step_offset       (step_offset),
    .step_data_bytes   (step_data_bytes),
    .step_header_bytes (step_header_bytes),
    .step_header       (step_header),
    .step_tag          (step_tag),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .step_pulse        (step_pulse),
    .beat_pulse        (beat_pulse),
    .block_done        (block_done),
    .enc_ready         (enc_ready),
    .enc_valid         (enc_valid),
    .enc_data          (enc_data),
    .enc_sop           (enc_sop),
    .enc_eop           (enc_eop),
    .enc_bytes         (enc_bytes),
    .enc_tag           (enc_tag),
    .busy              (packer_busy)
  );

  always #500 clk = !clk;

  // test memories and expected blocks
  logic [7:0]  buffer [BUFFER_BYTES];
  logic [63:0] list_memory [LIST_ENTRIES];
  grant_t      grants [$];
  logic [7:0]  expected_bytes [$];
  int          expected_sizes [$];
  int          expected_tags [$];
  int          next_entry = 0;
  int          expected_truncations = 0;

  // knobs
  string       test_name = "aligned";
  int          seed = 1;
  int          bank_percent = 100;
  int          list_percent = 100;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          corrupt = 0;
  int          reset_at = 0;
  int          reset_on_stall = 0;
  int          reset_cycles = 4;
  int          duty = 50;
  bit          bubble_check = 1'b0;
  fault_t      fault = FAULT_NONE;
  int          expected_total = 0;

  // results
  int          errors = 0;
  int          cycle = 0;
  int          truncations = 0;
  int          blocks_done = 0;
  int          blocks_seen = 0;
  int          bytes_seen = 0;
  int          first_beat_cycle = -1;
  int          last_beat_cycle = 0;
  int          idle_run = 0;
  int          stall_cycles = 0;
  int          resets_on_stall = 0;
  int          reported [string];

  // count an error and print the first few of each kind
  function automatic void flag(string kind, string message);
    errors++;
    if (!reported.exists(kind)) begin
      reported[kind] = 0;
    end
    reported[kind]++;
    if (reported[kind] <= 5) begin
      $display("lane_tb: cycle %0d %s", cycle, message);
    end
  endfunction

  function automatic int random_below(int limit);
    return int'($urandom % limit);
  endfunction

  function automatic int header_size(int length, bit control);
    if (control) begin
      return 1;
    end
    return length < 256 ? 2 : 3;
  endfunction

  // build one subPDU list entry and return its subPDU size
  function automatic int add_entry(int address, int length, int lcid, bit control);
    list_memory[next_entry] = 64'(address) | (64'(length) << 16) | (64'(lcid) << 32) | (64'(control) << 40);
    next_entry++;
    return header_size(length, control) + length;
  endfunction

  // pick one entry of the given kind
  function automatic int add_kind(kind_t kind);
    int lcid;
    int choice;
    lcid = 1 + random_below(32);
    case (kind)
      KIND_ALIGNED: return add_entry(16 * random_below(2048), 16 + random_below(185), lcid, 1'b0);
      KIND_UNALIGNED: return add_entry(random_below(BUFFER_BYTES), 1 + random_below(300), lcid, 1'b0);
      KIND_ONE: return add_entry(random_below(BUFFER_BYTES), 1, lcid, 1'b0);
      KIND_SIXTEEN: return add_entry(16 * random_below(2048), 16, lcid, 1'b0);
      KIND_OFFSET12: return add_entry(16 * random_below(2048) + 12, 8, lcid, 1'b0);
      KIND_SEVENTEEN: return add_entry(16 * random_below(2048), 17, lcid, 1'b0);
      KIND_LONG: return add_entry(random_below(BUFFER_BYTES), 256 + random_below(1245), lcid, 1'b0);
      KIND_STREAM: return add_entry(16 * random_below(2048), 16 * (16 + random_below(75)), lcid, 1'b0);
      KIND_CONTROL: begin
        if (random_below(2) == 0) begin
          return add_entry(random_below(BUFFER_BYTES), random_below(9), 33 + random_below(29), 1'b1);
        end
        return add_entry(random_below(BUFFER_BYTES), 1 + random_below(40), lcid, 1'b0);
      end
      KIND_ZERO: begin
        choice = random_below(3);
        if (choice == 0) begin
          return add_entry(random_below(BUFFER_BYTES), 0, lcid, 1'b0);
        end else if (choice == 1) begin
          return add_entry(random_below(BUFFER_BYTES), 0, 33 + random_below(29), 1'b1);
        end
        return add_entry(random_below(BUFFER_BYTES), 1 + random_below(20), lcid, 1'b0);
      end
      default: begin
        choice = random_below(8);
        if (choice == 0) begin
          return add_entry(random_below(BUFFER_BYTES), 1 + random_below(8), 33 + random_below(29), 1'b1);
        end else if (choice == 1) begin
          return add_entry(random_below(BUFFER_BYTES), random_below(3), lcid, 1'b0);
        end else if (choice == 2) begin
          return add_entry(16 * random_below(2048), 16 * (1 + random_below(4)) + random_below(2), lcid, 1'b0);
        end
        return add_entry(random_below(BUFFER_BYTES), 16 + random_below(1485), lcid, 1'b0);
      end
    endcase
  endfunction

  // Build the expected block of one grant from its list, and count its
  // truncation.
  function automatic void expect_block(grant_t grant);
    int   remaining;
    int   size;
    int   address;
    int   length;
    bit   control;
    int   lcid;
    int   start;
    start = expected_bytes.size();
    remaining = grant.tbs;
    for (int e = grant.pointer; e < grant.pointer + grant.length; e++) begin
      address = int'(list_memory[e][14:0]);
      length = int'(list_memory[e][30:16]);
      lcid = int'(list_memory[e][37:32]);
      control = list_memory[e][40];
      size = header_size(length, control) + length;
      if (size > remaining) begin
        expected_truncations++;
        break;
      end
      if (control) begin
        expected_bytes.push_back(8'(lcid));
      end else if (length < 256) begin
        expected_bytes.push_back(8'(lcid));
        expected_bytes.push_back(8'(length));
      end else begin
        expected_bytes.push_back(8'(lcid) | 8'h40);
        expected_bytes.push_back(8'(length >> 8));
        expected_bytes.push_back(8'(length));
      end
      for (int i = 0; i < length; i++) begin
        expected_bytes.push_back(buffer[(address + i) % BUFFER_BYTES]);
      end
      remaining -= size;
    end
    if (remaining > 0) begin
      expected_bytes.push_back(8'(PADDING_LCID));
      for (int i = 1; i < remaining; i++) begin
        expected_bytes.push_back(8'h00);
      end
    end
    expected_sizes.push_back(expected_bytes.size() - start);
    expected_tags.push_back(grant.tag);
  endfunction

  // Add a grant of count entries of one kind. The block size is the sum of
  // the subPDUs plus slack, so a negative slack truncates.
  function automatic void add_grant(kind_t kind, int count, int slack);
    grant_t grant;
    int     total;
    total = 0;
    grant.pointer = next_entry;
    for (int i = 0; i < count; i++) begin
      total += add_kind(kind);
    end
    grant.length = count;
    grant.tbs = total + slack < 1 ? 1 : total + slack;
    grant.tag = (grants.size() * 7919 + 1) % (1 << 23);
    grants.push_back(grant);
  endfunction

  // add a grant from an explicit list of entries
  function automatic void add_listed_grant(int pointer, int length, int tbs);
    grant_t grant;
    grant.pointer = pointer;
    grant.length = length;
    grant.tbs = tbs;
    grant.tag = (grants.size() * 7919 + 1) % (1 << 23);
    grants.push_back(grant);
  endfunction

  // set up the named test
  task automatic build_test();
    int pointer;
    int padding_slacks[11] = '{1, 2, 15, 16, 17, 18, 19, 33, 64, 100, 70000};
    int empty_sizes[12] = '{1, 2, 15, 16, 17, 18, 32, 33, 34, 1000, 4096, 262143};
    case (test_name)
      "aligned": begin
        for (int g = 0; g < 8; g++) add_grant(KIND_ALIGNED, 1 + random_below(12), 0);
      end
      "unaligned": begin
        ready_mode = READY_RANDOM;
        for (int g = 0; g < 8; g++) add_grant(KIND_UNALIGNED, 1 + random_below(12), 0);
      end
      "one_byte": begin
        ready_mode = READY_RANDOM;
        for (int g = 0; g < 6; g++) add_grant(KIND_ONE, 50, 0);
      end
      "sixteen": begin
        ready_mode = READY_STALL_START;
        for (int g = 0; g < 4; g++) add_grant(KIND_SIXTEEN, 100, 0);
      end
      "offset12": begin
        ready_mode = READY_STALL_START;
        for (int g = 0; g < 4; g++) add_grant(KIND_OFFSET12, 100, 0);
      end
      "seventeen": begin
        for (int g = 0; g < 2; g++) add_grant(KIND_SEVENTEEN, 100, 0);
        for (int g = 0; g < 2; g++) add_grant(KIND_SEVENTEEN, 100, 0);
        ready_mode = READY_BURSTS;
      end
      "long": begin
        ready_mode = READY_RANDOM;
        for (int g = 0; g < 4; g++) add_grant(KIND_LONG, 1 + random_below(6), 0);
      end
      "control": begin
        for (int g = 0; g < 6; g++) add_grant(KIND_CONTROL, 30, 0);
      end
      "padding": begin
        foreach (padding_slacks[i]) begin
          add_grant(KIND_UNALIGNED, 1 + random_below(5), padding_slacks[i]);
        end
      end
      "truncation": begin
        ready_mode = READY_RANDOM;
        add_grant(KIND_UNALIGNED, 6, -1);
        add_grant(KIND_UNALIGNED, 6, -40);
        add_grant(KIND_LONG, 3, -300);
        pointer = next_entry;
        void'(add_entry(100, 1000, 5, 1'b0));
        void'(add_entry(3, 10, 6, 1'b0));
        add_listed_grant(pointer, 2, 50);
        add_listed_grant(pointer, 2, 1);
        add_listed_grant(pointer, 2, 1003);
        add_listed_grant(pointer, 2, 1004);
        add_listed_grant(pointer, 2, 1015);
        add_listed_grant(pointer, 2, 1016);
        add_listed_grant(pointer, 2, 1017);
      end
      "zero": begin
        for (int g = 0; g < 6; g++) add_grant(KIND_ZERO, 20, random_below(3));
        pointer = next_entry;
        void'(add_entry(7, 0, 9, 1'b0));
        void'(add_entry(9, 0, 40, 1'b1));
        add_listed_grant(pointer, 2, 3);
        add_listed_grant(pointer, 2, 4);
        add_listed_grant(pointer, 2, 2);
      end
      "empty": begin
        foreach (empty_sizes[i]) begin
          add_listed_grant(0, 0, empty_sizes[i]);
        end
      end
      "wrap": begin
        pointer = next_entry;
        void'(add_entry(BUFFER_BYTES - 5, 40, 3, 1'b0));
        void'(add_entry(BUFFER_BYTES - 16, 300, 4, 1'b0));
        void'(add_entry(BUFFER_BYTES - 1, 1, 5, 1'b0));
        add_listed_grant(pointer, 3, 42 + 303 + 3 + 7);
      end
      "stream": begin
        bubble_check = 1'b1;
        for (int g = 0; g < 6; g++) add_grant(KIND_STREAM, 1 + random_below(3), 0);
      end
      "random": begin
        ready_mode = READY_RANDOM;
        bank_percent = 40;
        list_percent = 60;
        for (int g = 0; g < 24; g++) add_grant(KIND_MIXED, 1 + random_below(20), random_below(8) == 0 ? -random_below(200) : random_below(4) == 0 ? random_below(64) : 0);
      end
      default: begin
        $error("unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // model the list memory, three cycles from grant to data
  logic [2:0]  list_pipe_valid;
  logic [2:0]  list_pipe_slot;
  logic [8:0]  list_pipe_entry [3];
  logic        list_lottery = 1'b1;

  assign list_req_grant = list_req_valid && list_lottery;
  assign list_rsp_valid = list_pipe_valid[2];
  assign list_rsp_slot = list_pipe_slot[2];
  assign list_rsp_data = list_memory[list_pipe_entry[2]];

  always_ff @(posedge clk) begin
    list_lottery <= random_below(100) < list_percent;
    if (rst) begin
      list_pipe_valid <= '0;
    end else begin
      list_pipe_valid <= {list_pipe_valid[1:0], list_req_grant};
    end
    list_pipe_slot <= {list_pipe_slot[1:0], list_req_slot};
    list_pipe_entry[0] <= list_req_entry;
    list_pipe_entry[1] <= list_pipe_entry[0];
    list_pipe_entry[2] <= list_pipe_entry[1];
  end

  // model the bank field, four cycles from grant to the crossbar register
  logic [3:0]  bank_pipe_valid;
  logic [10:0] bank_pipe_word [4];
  logic        bank_lottery = 1'b1;

  assign bank_grant = bank_req_valid && bank_lottery;
  assign word_valid = bank_pipe_valid[3];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_data[8*i +: 8] = buffer[{bank_pipe_word[3], 4'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    bank_lottery <= random_below(100) < bank_percent;
    if (rst) begin
      bank_pipe_valid <= '0;
    end else begin
      bank_pipe_valid <= {bank_pipe_valid[2:0], bank_grant};
    end
    bank_pipe_word[0] <= {bank_req_row, bank_req_bank};
    bank_pipe_word[1] <= bank_pipe_word[0];
    bank_pipe_word[2] <= bank_pipe_word[1];
    bank_pipe_word[3] <= bank_pipe_word[2];
  end

  // drive the encoder ready
  int ready_beat = 0;
  int ready_middle = 0;
  int ready_hold = 0;

  always_ff @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: enc_ready <= 1'b1;
      READY_RANDOM: enc_ready <= random_below(2) == 0;
      READY_STALL_START: enc_ready <= cycle > 600;
      READY_ALTERNATE: enc_ready <= !enc_ready;
      READY_DUTY: enc_ready <= random_below(100) < duty;
      READY_MID_STALL: begin
        if (ready_hold > 0) begin
          ready_hold <= ready_hold - 1;
          enc_ready <= 1'b0;
        end else if (enc_valid && enc_ready && !enc_sop && !enc_eop && ready_beat == ready_middle) begin
          ready_hold <= 49;
          enc_ready <= 1'b0;
        end else begin
          enc_ready <= 1'b1;
        end
      end
      default: enc_ready <= (cycle / 50) % 2 == 1;
    endcase

    // find the middle beat of each block for the mid-block stall
    if (rst) begin
      ready_beat <= 0;
    end else if (enc_valid && enc_ready) begin
      ready_beat <= enc_eop ? 0 : ready_beat + 1;
      if (enc_sop) begin
        ready_middle <= expected_sizes.size() == 0 ? 0 : (expected_sizes[0] + 15) / 32;
      end
    end
  end

  // stalled beat as last sampled
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic [4:0]   held_bytes;
  logic         held_sop;
  logic         held_eop;
  logic [22:0]  held_tag;

  // Give the checkers their own view of the link, the beat pulse and the
  // steps, in which a planted fault can drop a beat, flip a bit of a
  // stalled beat, drop every fourth beat pulse, drop a step or show a stale
  // beat around a reset in mid-traffic. The fault counters are updated with
  // nonblocking assignments so that every checker at an edge sees the same
  // view.
  logic         link_valid;
  logic [127:0] link_data;
  logic         link_pulse;
  logic         link_step;
  logic         rst_last = 1'b1;
  logic         flip_done = 1'b0;
  int           raw_beats = 0;
  int           raw_pulses = 0;
  int           raw_steps = 0;

  always_comb begin
    link_valid = enc_valid;
    link_data = enc_data;
    link_pulse = beat_pulse;
    link_step = step_valid;
    case (fault)
      FAULT_DROP: if (enc_valid && enc_ready && raw_beats == 30) link_valid = 1'b0;
      FAULT_FLIP: if (!flip_done && held_valid && enc_valid) link_data[0] = !enc_data[0];
      FAULT_PULSE: if (beat_pulse && raw_pulses % 4 == 3) link_pulse = 1'b0;
      FAULT_STEP: if (step_valid && raw_steps == 10) link_step = 1'b0;
      FAULT_STALE: if (rst != rst_last && raw_beats > 0) link_valid = 1'b1;
      default: ;
    endcase
  end

  always @(posedge clk) begin
    rst_last <= rst;
    if (enc_valid && enc_ready) begin
      raw_beats <= raw_beats + 1;
    end
    if (beat_pulse) begin
      raw_pulses <= raw_pulses + 1;
    end
    if (step_valid) begin
      raw_steps <= raw_steps + 1;
    end
    if (fault == FAULT_FLIP && held_valid && enc_valid) begin
      flip_done <= 1'b1;
    end
  end

  // Check every beat against the expected stream, and check that a
  // stalled beat holds.
  int           block_offset = 0;

  always @(posedge clk) begin
    cycle++;
    if (!enc_ready) begin
      stall_cycles++;
    end
    if (truncated) begin
      truncations++;
    end
    if (block_done) begin
      blocks_done++;
    end

    if (held_valid && !rst && (!link_valid || link_data != held_data || enc_bytes != held_bytes || enc_sop != held_sop || enc_eop != held_eop || enc_tag != held_tag)) begin
      $display("lane_tb: cycle %0d stalled beat changed", cycle);
      errors++;
    end
    held_valid <= link_valid && !enc_ready;
    held_data <= link_data;
    held_bytes <= enc_bytes;
    held_sop <= enc_sop;
    held_eop <= enc_eop;
    held_tag <= enc_tag;

    if (link_valid && enc_ready) begin
      check_beat();
    end
  end

  task automatic check_beat();
    int size;
    int beat_bytes;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    last_beat_cycle = cycle;
    if (expected_sizes.size() == 0) begin
      $display("lane_tb: cycle %0d beat with no block expected", cycle);
      errors++;
      return;
    end
    size = expected_sizes[0];
    beat_bytes = size - block_offset < 16 ? size - block_offset : 16;
    if (enc_sop != (block_offset == 0) || enc_eop != (block_offset + beat_bytes == size)) begin
      $display("lane_tb: cycle %0d block %0d offset %0d sop %0b eop %0b wrong", cycle, blocks_seen, block_offset, enc_sop, enc_eop);
      errors++;
    end
    if (int'(enc_bytes) != beat_bytes || int'(enc_tag) != expected_tags[0]) begin
      $display("lane_tb: cycle %0d block %0d bytes %0d tag %0h, expected %0d and %0h", cycle, blocks_seen, enc_bytes, enc_tag, beat_bytes, expected_tags[0]);
      errors++;
    end
    for (int i = 0; i < 16; i++) begin
      if (i < beat_bytes) begin
        if (link_data[8*i +: 8] != expected_bytes[block_offset + i]) begin
          if (errors < 20) begin
            $display("lane_tb: cycle %0d block %0d byte %0d is %02h, expected %02h", cycle, blocks_seen, block_offset + i, link_data[8*i +: 8], expected_bytes[block_offset + i]);
          end
          errors++;
        end
      end else if (link_data[8*i +: 8] != 8'h00) begin
        $display("lane_tb: cycle %0d block %0d unused byte %0d not zero", cycle, blocks_seen, i);
        errors++;
      end
    end
    block_offset += beat_bytes;
    bytes_seen += beat_bytes;
    if (block_offset == size) begin
      for (int i = 0; i < size; i++) begin
        void'(expected_bytes.pop_front());
      end
      void'(expected_sizes.pop_front());
      void'(expected_tags.pop_front());
      block_offset = 0;
      blocks_seen++;
    end
  endtask

  // An idle lane with an empty packer must hold full credit.
  always @(posedge clk) begin
    if (rst || walker_busy || packer_busy) begin
      idle_run = 0;
    end else begin
      idle_run++;
    end
    if (idle_run >= 3 && (walker.credits_q != 4'(BUFFER_BEATS) || walker.outstanding_q != '0)) begin
      $display("lane_tb: cycle %0d idle lane holds %0d credits and %0d steps", cycle, walker.credits_q, walker.outstanding_q);
      errors++;
    end
  end

  // Count credits from the step port and the beat pulses. A step that moves
  // the block position from p0 to p1 takes ceil(p1/16) - ceil(p0/16)
  // credits, and each beat that reaches the head of the output stage
  // returns one. The buffer is not visible at the ports, so beats taken and
  // not yet returned stand in for the beats it and the register behind the
  // head hold, which is an upper bound.
  int   step_sizes [$];
  int   position = 0;
  int   credits_taken = 0;
  int   link_beats = 0;
  int   link_pulses = 0;
  int   heads_before = 0;
  int   held_most = 0;
  int   lane_idle = 0;
  logic link_quiet = 1'b0;
  logic in_block = 1'b0;
  int   bubbles = 0;
  int   bubble_run = 0;
  int   longest_bubble = 0;
  int   block_beats = 0;
  int   stall_run = 0;
  int   pulse_lag = 0;

  function automatic int beats_to(int bytes);
    return (bytes + 15) / 16;
  endfunction

  always @(posedge clk) begin
    int heads;
    int pulses;
    int next_position;
    if (rst) begin
      step_sizes.delete();
      position = 0;
      credits_taken = 0;
      link_beats = 0;
      link_pulses = 0;
      heads_before = 0;
      lane_idle = 0;
      link_quiet = 1'b1;
      in_block = 1'b0;
      bubble_run = 0;
      stall_run = 0;
    end else begin
      // check for a stale beat before the first dispatch after a reset
      if (link_quiet && link_valid) begin
        flag("stale", "stale beat after reset, before any dispatch");
      end
      if (dispatch) begin
        link_quiet = 1'b0;
      end

      // take the credits of each step
      if (link_step) begin
        if (step_first) begin
          position = 0;
        end
        next_position = position + int'(step_header_bytes) + int'(step_data_bytes);
        credits_taken += beats_to(next_position) - beats_to(position);
        position = next_position;
        if (step_last) begin
          if (step_sizes.size() == 0) begin
            flag("steps", "last step with no block dispatched");
          end else if (position != step_sizes.pop_front()) begin
            flag("steps", $sformatf("last step ends the block at byte %0d, not at its size", position));
          end
        end
      end

      // check the returned credits against the link
      heads = link_beats + int'(link_valid);
      pulses = link_pulses + int'(link_pulse);
      if (pulses > heads) begin
        flag("pulse_ahead", $sformatf("beat pulse %0d ahead of the link, %0d beats at the head so far", pulses, heads));
      end
      if (pulses < heads_before) begin
        flag("pulse_late", $sformatf("beat pulse late, %0d returned for %0d beats at the head a cycle ago", pulses, heads_before));
      end
      if (credits_taken - pulses > BUFFER_BEATS) begin
        flag("held", $sformatf("lane holds %0d beats, above %0d (%0d credits taken, %0d returned)", credits_taken - pulses, BUFFER_BEATS, credits_taken, pulses));
      end
      held_most = credits_taken - pulses > held_most ? credits_taken - pulses : held_most;
      pulse_lag += int'(pulses < heads);
      heads_before = heads;
      link_pulses = pulses;

      // check for bubbles inside a block while the encoder is ready
      if (bubble_check && in_block && enc_ready && !link_valid) begin
        bubbles++;
        bubble_run++;
        longest_bubble = bubble_run > longest_bubble ? bubble_run : longest_bubble;
        flag("bubble", $sformatf("bubble on the link at beat %0d of a block with the encoder ready", block_beats));
      end
      if (link_valid && enc_ready) begin
        bubble_run = 0;
        link_beats++;
        block_beats = enc_sop ? 1 : block_beats + 1;
        in_block = !enc_eop;
      end

      // track how long a mid-block beat has stalled
      stall_run = enc_valid && !enc_ready && !enc_sop ? stall_run + 1 : 0;

      // An idle lane must have returned every credit.
      lane_idle = walker_busy || packer_busy ? 0 : lane_idle + 1;
      if (lane_idle > 0 && (pulses != credits_taken || link_beats != credits_taken || link_valid)) begin
        flag("idle", $sformatf("idle lane has returned %0d of %0d credits for %0d beats sent", pulses, credits_taken, link_beats));
      end
    end
  end

  // Reset the lane in mid-traffic, at a cycle or on a beat stalled in the
  // middle of a block. Blocks dispatched before the reset are dropped, and
  // the lane must come back clean for the grants after it.
  initial begin
    @(negedge clk);
    if (reset_at > 0 || reset_on_stall > 0) begin
      while (reset_on_stall > 0 ? stall_run < reset_on_stall : cycle < reset_at) begin
        @(negedge clk);
      end
      if (reset_on_stall > 0) begin
        resets_on_stall++;
        $display("lane_tb: cycle %0d reset asserted on a beat stalled for %0d cycles, %0d blocks in flight", cycle, stall_run, expected_sizes.size());
      end else begin
        $display("lane_tb: cycle %0d reset asserted with %0d blocks in flight", cycle, expected_sizes.size());
      end
      rst = 1'b1;
      repeat (reset_cycles) @(negedge clk);
      expected_bytes.delete();
      expected_sizes.delete();
      expected_tags.delete();
      block_offset = 0;
      truncations = 0;
      expected_truncations = 0;
      rst = 1'b0;
      $display("lane_tb: cycle %0d reset released", cycle);
    end
  end

  always @(posedge clk) begin
    if (rst && link_valid) begin
      $display("lane_tb: cycle %0d encoder valid during reset", cycle);
      errors++;
    end
  end

  // fill the buffer, then offer each grant when the lane is free
  initial begin
    int    mode;
    string fault_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($urandom(seed));
    for (int i = 0; i < BUFFER_BYTES; i++) begin
      buffer[i] = 8'($urandom);
    end
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      list_memory[i] = '0;
    end
    build_test();
    if ($value$plusargs("ready=%d", mode)) begin
      ready_mode = ready_mode_t'(mode);
    end
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_on_stall=%d", reset_on_stall));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("duty=%d", duty));
    if ($value$plusargs("fault=%s", fault_name)) begin
      case (fault_name)
        "drop": fault = FAULT_DROP;
        "flip": fault = FAULT_FLIP;
        "pulse": fault = FAULT_PULSE;
        "step": fault = FAULT_STEP;
        "stale": fault = FAULT_STALE;
        default: begin
          $error("unknown fault %s", fault_name);
          $finish;
        end
      endcase
      $display("lane_tb: planted fault %s in the checkers' view", fault_name);
    end
    foreach (grants[i]) begin
      expected_total += grants[i].tbs;
    end
    $display("lane_tb: test %s seed %0d, %0d grants, %0d bytes", test_name, seed, grants.size(), expected_total);

    // drive the lane between clock edges
    repeat (5) @(negedge clk);
    rst = 1'b0;
    foreach (grants[g]) begin
      while (!lane_free) begin
        @(negedge clk);
      end
      repeat (random_below(3)) @(negedge clk);
      while (rst) begin
        @(negedge clk);
      end
      expect_block(grants[g]);
      step_sizes.push_back(grants[g].tbs);
      if (corrupt != 0 && g == 0) begin
        expected_bytes[corrupt] = expected_bytes[corrupt] ^ 8'h01;
      end
      dispatch = 1'b1;
      dispatch_tbs = 18'(grants[g].tbs);
      dispatch_pointer = 9'(grants[g].pointer);
      dispatch_length = 9'(grants[g].length);
      dispatch_tag = 23'(grants[g].tag);
      @(negedge clk);
      dispatch = 1'b0;
      @(negedge clk);
      if ((g + 1) % 4 == 0) begin
        $display("lane_tb: cycle %0d dispatched %0d of %0d grants", cycle, g + 1, grants.size());
      end
    end

    while ((expected_sizes.size() != 0 || walker_busy || packer_busy) && cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);

    if (cycle >= WATCHDOG_CYCLES) begin
      $display("lane_tb: watchdog after %0d cycles, %0d blocks left", cycle, expected_sizes.size());
      errors++;
    end
    if (blocks_done != blocks_seen) begin
      $display("lane_tb: %0d block done pulses for %0d blocks", blocks_done, blocks_seen);
      errors++;
    end
    if (truncations != expected_truncations) begin
      $display("lane_tb: %0d truncation pulses, expected %0d", truncations, expected_truncations);
      errors++;
    end
    if (reset_on_stall > 0 && resets_on_stall == 0) begin
      $display("lane_tb: no beat stalled for %0d cycles, so the lane was not reset", reset_on_stall);
      errors++;
    end
    $display("lane_tb: %0d credits taken, %0d returned, at most %0d beats held, beat pulse a cycle behind the head in %0d cycles", credits_taken, link_pulses, held_most, pulse_lag);
    if (bubble_check) begin
      $display("lane_tb: %0d bubbles, longest gap between beats with the encoder ready %0d cycles", bubbles, longest_bubble + 1);
    end
    if (last_beat_cycle > first_beat_cycle) begin
      $display("lane_tb: %0d blocks, %0d bytes in %0d cycles (%0d stalled), %0.2f bytes per cycle", blocks_seen, bytes_seen, last_beat_cycle - first_beat_cycle + 1, stall_cycles, real'(bytes_seen) / real'(last_beat_cycle - first_beat_cycle + 1));
    end
    if (errors == 0) begin
      $display("lane_tb: PASS %s", test_name);
    end else begin
      $display("lane_tb: FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
