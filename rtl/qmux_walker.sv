// Lane walker

module qmux_walker
  import qmux_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        dispatch,
  input  logic [17:0] dispatch_tbs,
  input  logic [8:0]  dispatch_pointer,
  input  logic [8:0]  dispatch_length,
  input  logic [22:0] dispatch_tag,
  output logic        lane_free,

  output logic        list_req_valid,
  output logic [8:0]  list_req_entry,
  output logic        list_req_slot,
  input  logic        list_req_grant,
  input  logic        list_rsp_valid,
  input  logic        list_rsp_slot,
  input  logic [63:0] list_rsp_data,

  output logic        bank_req_valid,
  output logic [2:0]  bank_req_bank,
  output logic [7:0]  bank_req_row,
  input  logic        bank_grant,

  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic        step_has_word,
  output logic [3:0]  step_offset,
  output logic [4:0]  step_data_bytes,
  output logic [1:0]  step_header_bytes,
  output logic [23:0] step_header,
  output logic [22:0] step_tag,
  input  logic        step_pulse,
  input  logic        beat_pulse,

  output logic        truncated,
  output logic        busy,
  output logic        credits_full
);

  // A command is one subPDU or the padding, cut into steps by the split stage.
  // The closing bit marks the step on offer as the command's final one.
  typedef struct packed {
    logic        has_word;
    logic [10:0] word;
    logic [3:0]  offset;
    logic [4:0]  step_bytes;
    logic [17:0] rest;
    logic        closing;
    logic [23:0] header;
    logic [1:0]  header_bytes;
    logic        last;
    logic        first;
  } command_t;

  typedef struct packed {
    logic        has_word;
    logic [10:0] word;
    logic [3:0]  offset;
    logic [4:0]  step_bytes;
    logic [14:0] rest;
    logic        closing;
    logic [23:0] header;
    logic [1:0]  header_bytes;
    logic [15:0] size;
  } entry_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        has_word;
    logic [3:0]  offset;
    logic [4:0]  data_bytes;
    logic [1:0]  header_bytes;
    logic [23:0] header;
    logic [10:0] word;
    logic [1:0]  cost;
  } step_t;

  function automatic logic [1:0] next_index(logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  // grant
  logic        active_q;
  logic [22:0] tag_q;
  logic        finished;

  // entry fetch
  logic [8:0]  fetch_left_q;
  logic [8:0]  fetch_left_next;
  logic        granted;
  logic        fetch_slot_next;
  logic        fetch_open;
  logic [1:0]  slot_full_q;
  logic [1:0]  slot_full_next;
  logic [1:0]  slot_pending_q;
  logic [1:0]  slot_pending_next;
  entry_t      slot_q [2];
  entry_t      decoded;
  logic [14:0] entry_address;
  logic [14:0] entry_length;
  logic [5:0]  entry_lcid;
  logic        entry_control;
  logic [4:0]  entry_room;

  // decide stage
  logic        read_slot_q;
  logic [8:0]  decide_left_q;
  logic [17:0] remaining_q;
  logic        remaining_stale_q;
  logic        list_end_q;
  logic        decide_done_q;
  logic        first_command_q;
  logic [4:0]  padding_bytes_q;
  logic [17:0] padding_rest_q;
  logic        padding_closing_q;
  entry_t      entry;
  logic        entry_ready;
  logic        fits_q;
  logic        exact_q;
  logic [17:0] difference_q;
  logic        sized_q;
  logic        fit_go;
  logic        drop_go;
  logic        padding_go;
  command_t    decided;
  logic        decided_valid;

  // command register
  logic        command_valid_q;
  command_t    command_q;
  logic        command_take;
  logic        decide_fire;

  // split stage
  logic        split_valid_q;
  command_t    split_q;
  logic [3:0]  position_q;
  logic [5:0]  split_sum;
  step_t       split_step;
  command_t    split_more;
  command_t    split_after;
  logic        split_after_valid;

  // issue queue
  step_t [2:0] issue_q;
  logic [1:0]  issue_read_q;
  logic [1:0]  issue_write_q;
  logic [1:0]  issue_count_q;
  logic        push;
  step_t       issue_head;
  logic [1:0]  second_index;
  logic [10:0] word_advance;
  logic        has_word_advance;
  logic        valid_advance;
  logic [10:0] word_hold;
  logic        has_word_hold;
  logic        valid_hold;

  // request loop
  logic        free_go_q;
  logic [10:0] request_word_q;
  logic        request_valid_next;
  logic        request_has_word_next;
  logic        advance;
  logic [3:0]  credits_q;
  logic [3:0]  credits_hold;
  logic [3:0]  credits_advance;
  logic [3:0]  credits_next;
  logic [3:0]  outstanding_q;
  logic [3:0]  outstanding_hold;
  logic [3:0]  outstanding_advance;
  logic [3:0]  outstanding_next;
  logic        stop_next;

  // decode the returned list entry
  always_comb begin
    entry_address = list_rsp_data[ENTRY_ADDR_LSB +: 15];
    entry_length = list_rsp_data[ENTRY_LENGTH_LSB +: 15];
    entry_lcid = list_rsp_data[ENTRY_LCID_LSB +: 6];
    entry_control = list_rsp_data[ENTRY_CE_BIT];
    entry_room = 5'd16 - {1'b0, entry_address[3:0]};

    decoded.has_word = entry_length != '0;
    decoded.word = entry_address[14:4];
    decoded.offset = entry_address[3:0];
    if (entry_length < {10'd0, entry_room}) begin
      decoded.step_bytes = entry_length[4:0];
    end else begin
      decoded.step_bytes = entry_room;
    end
    decoded.rest = entry_length - {10'd0, decoded.step_bytes};
    decoded.closing = entry_length <= {10'd0, entry_room};

    if (entry_control) begin
      decoded.header = {16'd0, 2'b00, entry_lcid};
      decoded.header_bytes = 2'd1;
    end else if (entry_length[14:8] != '0) begin
      decoded.header = {entry_length[7:0], 1'b0, entry_length[14:8], 2'b01, entry_lcid};
      decoded.header_bytes = 2'd3;
    end else begin
      decoded.header = {8'd0, entry_length[7:0], 2'b00, entry_lcid};
      decoded.header_bytes = 2'd2;
    end
    decoded.size = {1'b0, entry_length} + {14'd0, decoded.header_bytes};
  end

  // The fit compare and the subtraction take a stage of their own. The
  // sized flag drops for a cycle whenever the entry or the byte count moves.
  always_ff @(posedge clk) begin
    if (rst || dispatch) begin
      sized_q <= 1'b0;
    end else begin
      sized_q <= slot_full_q[read_slot_q] && !(decide_fire && entry_ready);
    end
    fits_q <= remaining_q >= {2'd0, entry.size};
    exact_q <= remaining_q == {2'd0, entry.size};
    difference_q <= remaining_q - {2'd0, entry.size};
  end

  // decide the entry at the read slot
  always_comb begin
    entry = slot_q[read_slot_q];
    entry_ready = active_q && !list_end_q && !decide_done_q && slot_full_q[read_slot_q] && sized_q;
    fit_go = entry_ready && fits_q;
    drop_go = entry_ready && !fits_q;
    padding_go = active_q && list_end_q && !decide_done_q && !remaining_stale_q;
  end

  // form the decided command
  always_comb begin
    decided.has_word = entry.has_word;
    decided.word = entry.word;
    decided.offset = entry.offset;
    decided.step_bytes = entry.step_bytes;
    decided.rest = {3'd0, entry.rest};
    decided.closing = entry.closing;
    decided.header = entry.header;
    decided.header_bytes = entry.header_bytes;
    decided.last = exact_q;
    decided.first = first_command_q;
    decided_valid = fit_go;

    if (padding_go) begin
      decided.has_word = 1'b0;
      decided.offset = '0;
      decided.step_bytes = padding_bytes_q;
      decided.rest = padding_rest_q;
      decided.closing = padding_closing_q;
      decided.header = {18'd0, PADDING_LCID};
      decided.header_bytes = 2'd1;
      decided.last = 1'b1;
      decided_valid = 1'b1;
    end
  end

  // offer the split stage's step
  always_comb begin
    split_sum = {2'd0, position_q} + {4'd0, split_q.header_bytes} + {1'b0, split_q.step_bytes};

    split_step.first = split_q.first;
    split_step.last = split_q.last && split_q.closing;
    split_step.has_word = split_q.has_word;
    split_step.offset = split_q.offset;
    split_step.data_bytes = split_q.step_bytes;
    split_step.header_bytes = split_q.header_bytes;
    split_step.header = split_q.header;
    split_step.word = split_q.word;
    split_step.cost = 2'(position_q == '0 && split_sum != '0) + 2'(split_sum > 6'd16) + 2'(split_sum > 6'd32);
  end

  // prepare the split stage after its step leaves
  always_comb begin
    split_more = split_q;
    split_more.word = split_q.word + 11'd1;
    split_more.offset = '0;
    split_more.header_bytes = '0;
    split_more.first = 1'b0;
    if (split_q.rest > 18'd16) begin
      split_more.step_bytes = 5'd16;
      split_more.rest = split_q.rest - 18'd16;
      split_more.closing = 1'b0;
    end else begin
      split_more.step_bytes = split_q.rest[4:0];
      split_more.rest = '0;
      split_more.closing = 1'b1;
    end

    if (split_q.closing) begin
      split_after = command_q;
      split_after_valid = command_valid_q;
    end else begin
      split_after = split_more;
      split_after_valid = 1'b1;
    end
  end

  // Move a command into the split stage when its last step leaves. None of
  // this depends on the bank grant, because the issue queue takes a step
  // only while it has room at the start of the cycle.
  always_comb begin
    command_take = command_valid_q && (!split_valid_q || (push && split_q.closing));
    decide_fire = !command_valid_q || command_take;
  end

  // Precompute both outcomes of the request loop so that the bank grant
  // only selects between registered candidates.
  always_comb begin
    push = split_valid_q && issue_count_q != 2'd3;
    issue_head = issue_q[issue_read_q];
    second_index = next_index(issue_read_q);

    if (issue_count_q >= 2'd2) begin
      word_advance = issue_q[second_index].word;
      has_word_advance = issue_q[second_index].has_word;
      valid_advance = 1'b1;
    end else begin
      word_advance = split_step.word;
      has_word_advance = split_step.has_word;
      valid_advance = issue_count_q == 2'd1 && push;
    end

    if (issue_count_q != 2'd0) begin
      word_hold = issue_head.word;
      has_word_hold = issue_head.has_word;
      valid_hold = 1'b1;
    end else begin
      word_hold = split_step.word;
      has_word_hold = split_step.has_word;
      valid_hold = push;
    end

    credits_hold = credits_q + {3'd0, beat_pulse};
    credits_advance = credits_hold - {2'd0, issue_head.cost};
    outstanding_hold = outstanding_q - {3'd0, step_pulse};
    outstanding_advance = outstanding_hold + 4'd1;
  end

  // select on the grant
  always_comb begin
    advance = bank_grant || free_go_q;
    request_valid_next = advance ? valid_advance : valid_hold;
    request_has_word_next = advance ? has_word_advance : has_word_hold;
    credits_next = advance ? credits_advance : credits_hold;
    outstanding_next = advance ? outstanding_advance : outstanding_hold;
  end

  // Compare the next-state counts last, so that the stop threshold is one
  // short compare just ahead of the request register.
  always_comb begin
    stop_next = credits_next <= 4'(CREDIT_STOP) || outstanding_next >= 4'(STEP_DEPTH);
  end

  // register the request loop
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_req_valid <= 1'b0;
      free_go_q <= 1'b0;
      credits_q <= 4'(BUFFER_BEATS);
      outstanding_q <= '0;
      issue_read_q <= '0;
      issue_count_q <= '0;
    end else begin
      bank_req_valid <= request_valid_next && request_has_word_next && !stop_next;
      free_go_q <= request_valid_next && !request_has_word_next && !stop_next;
      credits_q <= credits_next;
      outstanding_q <= outstanding_next;
      if (advance) begin
        issue_read_q <= next_index(issue_read_q);
        issue_count_q <= issue_count_q + 2'(push) - 2'd1;
      end else begin
        issue_count_q <= issue_count_q + 2'(push);
      end
    end
    request_word_q <= advance ? word_advance : word_hold;
  end

  assign bank_req_bank = request_word_q[2:0];
  assign bank_req_row = request_word_q[10:3];

  // fill the issue queue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_write_q <= '0;
    end else if (push) begin
      issue_write_q <= next_index(issue_write_q);
    end

    if (push) begin
      issue_q[issue_write_q] <= split_step;
    end
  end

  // issue the step to the packer
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= advance;
    end
    step_first <= issue_head.first;
    step_last <= issue_head.last;
    step_has_word <= issue_head.has_word;
    step_offset <= issue_head.offset;
    step_data_bytes <= issue_head.data_bytes;
    step_header_bytes <= issue_head.header_bytes;
    step_header <= issue_head.header;
  end

  // The tag only changes at dispatch, which follows the last step by two cycles.
  assign step_tag = tag_q;

  // advance the split stage
  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid_q <= 1'b0;
    end else if (push) begin
      split_valid_q <= split_after_valid;
    end else if (!split_valid_q) begin
      split_valid_q <= command_valid_q;
    end

    if (dispatch) begin
      position_q <= '0;
    end else if (push) begin
      position_q <= split_sum[3:0];
    end

    if (push) begin
      split_q <= split_after;
    end else if (!split_valid_q) begin
      split_q <= command_q;
    end
  end

  // load the command register
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid_q <= 1'b0;
    end else if (decide_fire) begin
      command_valid_q <= decided_valid;
    end

    if (decide_fire) begin
      command_q <= decided;
    end
  end

  // update the decide stage
  always_ff @(posedge clk) begin
    if (rst) begin
      truncated <= 1'b0;
      remaining_stale_q <= 1'b0;
      list_end_q <= 1'b0;
      decide_done_q <= 1'b0;
      first_command_q <= 1'b0;
      read_slot_q <= 1'b0;
    end else if (dispatch) begin
      truncated <= 1'b0;
      remaining_stale_q <= 1'b1;
      list_end_q <= dispatch_length == '0;
      decide_done_q <= 1'b0;
      first_command_q <= 1'b1;
      read_slot_q <= 1'b0;
    end else begin
      truncated <= decide_fire && (drop_go || (fit_go && exact_q && decide_left_q != 9'd1));
      remaining_stale_q <= decide_fire && fit_go;
      if (decide_fire) begin
        list_end_q <= list_end_q || drop_go || (fit_go && !exact_q && decide_left_q == 9'd1);
        decide_done_q <= decide_done_q || (fit_go && exact_q) || padding_go;
        first_command_q <= first_command_q && !fit_go && !padding_go;
        read_slot_q <= read_slot_q ^ entry_ready;
      end
    end

    if (dispatch) begin
      remaining_q <= dispatch_tbs;
      decide_left_q <= dispatch_length;
    end else if (decide_fire && fit_go) begin
      remaining_q <= difference_q;
      decide_left_q <= decide_left_q - 9'd1;
    end
  end

  // Size the padding one cycle behind the byte count, which keeps the
  // subtraction out of the decide stage.
  always_ff @(posedge clk) begin
    if (remaining_q > 18'd17) begin
      padding_bytes_q <= 5'd16;
      padding_rest_q <= remaining_q - 18'd17;
      padding_closing_q <= 1'b0;
    end else begin
      padding_bytes_q <= remaining_q[4:0] - 5'd1;
      padding_rest_q <= '0;
      padding_closing_q <= 1'b1;
    end
  end

  // track the entry slots
  always_comb begin
    slot_pending_next = slot_pending_q;
    slot_full_next = slot_full_q;
    if (granted) begin
      slot_pending_next[list_req_slot] = 1'b1;
    end
    if (list_rsp_valid) begin
      slot_pending_next[list_rsp_slot] = 1'b0;
      slot_full_next[list_rsp_slot] = 1'b1;
    end
    if (decide_fire && entry_ready) begin
      slot_full_next[read_slot_q] = 1'b0;
    end
    if (list_end_q || decide_done_q || !active_q) begin
      slot_full_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full_q <= '0;
      slot_pending_q <= '0;
    end else begin
      slot_full_q <= slot_full_next;
      slot_pending_q <= slot_pending_next;
    end

    if (list_rsp_valid) begin
      slot_q[list_rsp_slot] <= decoded;
    end
  end

  // request the next entry into the slot after the granted one
  always_comb begin
    granted = list_req_valid && list_req_grant;
    fetch_slot_next = list_req_slot ^ granted;
    fetch_left_next = fetch_left_q - 9'(granted);
    fetch_open = active_q && !list_end_q && !decide_done_q && fetch_left_next != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_req_valid <= 1'b0;
      list_req_slot <= 1'b0;
    end else if (dispatch) begin
      list_req_valid <= dispatch_length != '0;
      list_req_slot <= 1'b0;
    end else begin
      list_req_valid <= fetch_open && !slot_full_next[fetch_slot_next] && !slot_pending_next[fetch_slot_next];
      list_req_slot <= fetch_slot_next;
    end

    if (dispatch) begin
      list_req_entry <= dispatch_pointer;
      fetch_left_q <= dispatch_length;
    end else begin
      list_req_entry <= list_req_entry + 9'(granted);
      fetch_left_q <= fetch_left_next;
    end
  end

  // hold the grant
  always_comb begin
    finished = decide_done_q && !command_valid_q && !split_valid_q && issue_count_q == '0;
    finished = finished && !list_req_valid && slot_pending_q == '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (dispatch) begin
      active_q <= 1'b1;
    end else if (finished) begin
      active_q <= 1'b0;
    end

    if (dispatch) begin
      tag_q <= dispatch_tag;
    end
  end

  assign lane_free = !active_q;
  assign busy = active_q;
  assign credits_full = credits_q == 4'(BUFFER_BEATS) && outstanding_q == '0;

  // check the handshakes and counts
  assert property (@(posedge clk) disable iff (rst) !dispatch || !active_q)
    else $error("lane %0d dispatched while busy", LANE);
  assert property (@(posedge clk) disable iff (rst) !bank_grant || bank_req_valid)
    else $error("lane %0d granted without a request", LANE);
  assert property (@(posedge clk) disable iff (rst) !list_req_grant || list_req_valid)
    else $error("lane %0d list grant without a request", LANE);
  assert property (@(posedge clk) disable iff (rst) !list_rsp_valid || slot_pending_q[list_rsp_slot])
    else $error("lane %0d list response to a slot not waiting", LANE);
  assert property (@(posedge clk) disable iff (rst) credits_q <= 4'(BUFFER_BEATS))
    else $error("lane %0d credit count %0d above the buffer depth", LANE, credits_q);
  assert property (@(posedge clk) disable iff (rst) outstanding_q <= 4'(STEP_DEPTH))
    else $error("lane %0d has %0d steps outstanding", LANE, outstanding_q);

endmodule
