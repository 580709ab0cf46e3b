// Lane packer

module qmux_packer
  import qmux_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_last,
  input  logic         step_has_word,
  input  logic [3:0]   step_offset,
  input  logic [4:0]   step_data_bytes,
  input  logic [1:0]   step_header_bytes,
  input  logic [23:0]  step_header,
  input  logic [22:0]  step_tag,
  input  logic         word_valid,
  input  logic [127:0] word_data,

  output logic         step_pulse,
  output logic         beat_pulse,
  output logic         block_done,

  input  logic         enc_ready,
  output logic         enc_valid,
  output logic [127:0] enc_data,
  output logic         enc_sop,
  output logic         enc_eop,
  output logic [4:0]   enc_bytes,
  output logic [22:0]  enc_tag,
  output logic         busy
);

  typedef struct packed {
    logic        first;
    logic        last;
    logic        has_word;
    logic [3:0]  offset;
    logic [4:0]  data_bytes;
    logic [1:0]  header_bytes;
    logic [23:0] header;
    logic [22:0] tag;
  } step_t;

  typedef struct packed {
    logic [22:0]  tag;
    logic         sop;
    logic         eop;
    logic [4:0]   bytes;
    logic [127:0] data;
  } beat_t;

  // Queue positions carry a wrap bit above the index, so equal positions
  // mean empty and equal indices with different wrap bits mean full.
  typedef struct packed {
    logic       wrap;
    logic [3:0] index;
  } position_t;

  function automatic position_t next_position(position_t position, int depth);
    position_t result;
    if (position.index == 4'(depth - 1)) begin
      result.wrap = !position.wrap;
      result.index = '0;
    end else begin
      result.wrap = position.wrap;
      result.index = position.index + 4'd1;
    end
    return result;
  endfunction

  // input queues
  step_t                         incoming_step;
  step_t [STEP_DEPTH-1:0]        step_entries;
  logic [STEP_DEPTH-1:0][127:0]  word_entries;
  position_t                     step_write_q;
  position_t                     step_read_q;
  position_t                     word_write_q;
  position_t                     word_read_q;
  logic                          step_empty;
  logic                          step_full;
  logic                          word_empty;
  logic                          word_full;
  step_t                         head_step;
  logic [127:0]                  head_word;
  logic                          take;

  // step alignment
  logic                          stage_valid_q;
  logic                          stage_has_word_q;
  logic [4:0]                    stage_data_bytes_q;
  logic [1:0]                    stage_header_bytes_q;
  logic [4:0]                    stage_count_q;
  logic                          stage_first_q;
  logic                          stage_last_q;
  logic [127:0]                  stage_data_q;
  logic [23:0]                   stage_header_q;
  logic [22:0]                   stage_tag_q;
  logic                          stage_clk;
  logic [127:0]                  data_mask;
  logic [23:0]                   header_mask;
  logic [151:0]                  vector;

  // residue merge
  logic [143:0]                  residue_q;
  logic [4:0]                    residue_count_q;
  logic                          flush_q;
  logic                          sop_pending_q;
  logic [22:0]                   block_tag_q;
  logic                          residue_clk;
  logic                          block_tag_clk;
  logic                          draining;
  logic                          merge;
  logic                          active;
  logic [271:0]                  placed;
  logic [271:0]                  window;
  logic [5:0]                    total;
  logic                          closing;
  logic                          full_beat;
  logic                          emit;
  logic                          block_start;
  beat_t                         beat;
  logic [143:0]                  residue_next;
  logic [4:0]                    residue_count_next;

  // output buffer
  beat_t [BUFFER_BEATS-1:0]      buffer_entries;
  position_t                     buffer_write_q;
  position_t                     buffer_read_q;
  logic                          buffer_empty;
  logic                          buffer_full;

  // output stage
  beat_t [1:0]                   out_entries;
  logic [1:0]                    out_valid_q;
  logic                          out_head_q;
  logic                          out_write_q;
  logic [1:0]                    fill;
  logic                          head_valid;
  logic                          behind_valid;
  logic                          consume;
  logic                          advance;
  logic                          head_eop;
  beat_t                         link_beat;

  // compute the queue states
  always_comb begin
    step_empty = step_write_q == step_read_q;
    step_full = step_write_q.index == step_read_q.index && step_write_q.wrap != step_read_q.wrap;
    word_empty = word_write_q == word_read_q;
    word_full = word_write_q.index == word_read_q.index && word_write_q.wrap != word_read_q.wrap;
    buffer_empty = buffer_write_q == buffer_read_q;
    buffer_full = buffer_write_q.index == buffer_read_q.index && buffer_write_q.wrap != buffer_read_q.wrap;
  end

  // store arriving steps
  always_comb begin
    incoming_step.first = step_first;
    incoming_step.last = step_last;
    incoming_step.has_word = step_has_word;
    incoming_step.offset = step_offset;
    incoming_step.data_bytes = step_data_bytes;
    incoming_step.header_bytes = step_header_bytes;
    incoming_step.header = step_header;
    incoming_step.tag = step_tag;
  end

  for (genvar i = 0; i < STEP_DEPTH; i++) begin : g_step_entry
    logic  entry_clk;
    step_t entry_q;

    qmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_valid && step_write_q.index == 4'(i)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming_step;
    end

    assign step_entries[i] = entry_q;
  end

  // store arriving words
  for (genvar i = 0; i < STEP_DEPTH; i++) begin : g_word_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    qmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && word_write_q.index == 4'(i)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= word_data;
    end

    assign word_entries[i] = entry_q;
  end

  // take the head step once its word is in
  always_comb begin
    head_step = step_entries[step_read_q.index[2:0]];
    head_word = word_entries[word_read_q.index[2:0]];
    take = !step_empty && (!head_step.has_word || !word_empty) && (!stage_valid_q || !draining);
  end

  // advance the queue positions
  always_ff @(posedge clk) begin
    if (rst) begin
      step_write_q <= '0;
      step_read_q <= '0;
      word_write_q <= '0;
      word_read_q <= '0;
      step_pulse <= 1'b0;
    end else begin
      if (step_valid) begin
        step_write_q <= next_position(step_write_q, STEP_DEPTH);
      end
      if (take) begin
        step_read_q <= next_position(step_read_q, STEP_DEPTH);
      end
      if (word_valid) begin
        word_write_q <= next_position(word_write_q, STEP_DEPTH);
      end
      if (take && head_step.has_word) begin
        word_read_q <= next_position(word_read_q, STEP_DEPTH);
      end
      step_pulse <= take;
    end
  end

  // Shift the word down to its first byte as the step is taken. The
  // subheader and the residue are placed in the next stage, which splits
  // the alignment shifts between two cycles.
  qmux_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= head_word >> {head_step.offset, 3'b000};
    stage_header_q <= head_step.header;
    stage_tag_q <= head_step.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      stage_has_word_q <= 1'b0;
      stage_data_bytes_q <= '0;
      stage_header_bytes_q <= '0;
      stage_count_q <= '0;
      stage_first_q <= 1'b0;
      stage_last_q <= 1'b0;
    end else if (take) begin
      stage_valid_q <= 1'b1;
      stage_has_word_q <= head_step.has_word;
      stage_data_bytes_q <= head_step.data_bytes;
      stage_header_bytes_q <= head_step.header_bytes;
      stage_count_q <= {3'd0, head_step.header_bytes} + head_step.data_bytes;
      stage_first_q <= head_step.first;
      stage_last_q <= head_step.last;
    end else if (merge) begin
      stage_valid_q <= 1'b0;
    end
  end

  // put the subheader in front of the data bytes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      data_mask[8*i +: 8] = {8{stage_has_word_q && 5'(i) < stage_data_bytes_q}};
    end
    for (int i = 0; i < 3; i++) begin
      header_mask[8*i +: 8] = {8{2'(i) < stage_header_bytes_q}};
    end
    vector = ({24'd0, stage_data_q & data_mask} << {stage_header_bytes_q, 3'b000}) | {128'd0, stage_header_q & header_mask};
  end

  // Place the step after the residue. A residue of 16 or more bytes, or the
  // tail of a closed block, drains one beat a cycle and holds the next step.
  always_comb begin
    draining = residue_count_q[4] || flush_q;
    merge = stage_valid_q && !draining;
    active = draining || merge;
    placed = {120'd0, vector} << {residue_count_q[3:0], 3'b000};

    if (draining) begin
      window = {128'd0, residue_q};
      total = {1'b0, residue_count_q};
      closing = flush_q;
    end else begin
      window = {128'd0, residue_q} | placed;
      total = {1'b0, residue_count_q} + {1'b0, stage_count_q};
      closing = stage_last_q;
    end

    full_beat = total >= 6'd16;
    emit = active && (full_beat || closing);
    block_start = merge && stage_first_q;

    beat.data = window[127:0];
    beat.bytes = full_beat ? 5'd16 : total[4:0];
    beat.eop = closing && total <= 6'd16;
    beat.sop = sop_pending_q || block_start;
    beat.tag = block_start ? stage_tag_q : block_tag_q;

    if (emit) begin
      residue_next = window[271:128];
      residue_count_next = full_beat ? 5'(total - 6'd16) : '0;
    end else begin
      residue_next = window[143:0];
      residue_count_next = total[4:0];
    end
  end

  // Reset the residue to zero, because the merge ORs into the bytes above
  // its count.
  qmux_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    if (rst) begin
      residue_q <= '0;
    end else begin
      residue_q <= residue_next;
    end
  end

  // keep the tag of the block being packed
  qmux_clock_gate u_block_tag_gate (
    .clk         (clk),
    .enable      (block_start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (block_tag_clk)
  );

  always_ff @(posedge block_tag_clk) begin
    block_tag_q <= stage_tag_q;
  end

  // track the residue count and block flags
  always_ff @(posedge clk) begin
    if (rst) begin
      residue_count_q <= '0;
      flush_q <= 1'b0;
      sop_pending_q <= 1'b0;
    end else if (active) begin
      residue_count_q <= residue_count_next;
      flush_q <= closing && total > 6'd16;
      sop_pending_q <= beat.sop && !emit;
    end
  end

  // write the output buffer
  for (genvar i = 0; i < BUFFER_BEATS; i++) begin : g_buffer_entry
    logic  entry_clk;
    beat_t entry_q;

    qmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (emit && buffer_write_q.index == 4'(i)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat;
    end

    assign buffer_entries[i] = entry_q;
  end

  // The encoder ready arrives late in the cycle, so it reaches only the
  // output stage's head select and valid bits, the beat pulse and block_done.
  // Each of the two beat registers is filled from the buffer while it is
  // empty, so neither the buffer read position nor a clock gate's enable
  // depends on the ready. Keep the ready off the gates: a gate is clocked
  // ahead of the registers behind it by the depth of its own branch of the
  // clock tree, and a ready through the enable of the earlier output gate
  // missed setup by 26 ps at SS after the tree (run r10).
  always_comb begin
    head_valid = out_valid_q[out_head_q];
    behind_valid = out_valid_q[!out_head_q];
    head_eop = out_entries[out_head_q].eop;
    for (int i = 0; i < 2; i++) begin
      fill[i] = !buffer_empty && out_write_q == 1'(i) && !out_valid_q[i];
    end
    consume = head_valid && enc_ready;
  end

  // Return the credit when a beat moves up to the head, not when it leaves
  // the buffer. The register behind the head then counts as buffer space, so
  // the walker reads ahead exactly as far as with a single output register.
  always_comb begin
    advance = (!head_valid || enc_ready) && (behind_valid || !buffer_empty);
  end

  // load the beat registers
  for (genvar i = 0; i < 2; i++) begin : g_out_entry
    logic  entry_clk;
    beat_t entry_q;

    qmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[i]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= buffer_entries[buffer_read_q.index];
      end
    end

    assign out_entries[i] = entry_q;
  end

  // advance the buffer and the output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      out_valid_q <= '0;
      out_head_q <= 1'b0;
      out_write_q <= 1'b0;
      beat_pulse <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (emit) begin
        buffer_write_q <= next_position(buffer_write_q, BUFFER_BEATS);
      end
      if (fill != '0) begin
        buffer_read_q <= next_position(buffer_read_q, BUFFER_BEATS);
        out_write_q <= !out_write_q;
      end
      for (int i = 0; i < 2; i++) begin
        out_valid_q[i] <= fill[i] || (out_valid_q[i] && !(consume && out_head_q == 1'(i)));
      end
      if (consume) begin
        out_head_q <= !out_head_q;
      end
      beat_pulse <= advance;
      block_done <= consume && head_eop;
    end
  end

  // select the link's beat
  // The head select is kept in copies, each beside the output bits that it
  // selects, because a single flop reached all 158 selects of a lane through
  // a buffer tree, and that path missed the link's output budget by 17.9 ps
  // at SS at global route (run r15).
  localparam int SELECT_COPIES = 8;

  (* keep *) logic [SELECT_COPIES-1:0] out_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_select_q <= '0;
    end else if (consume) begin
      out_select_q <= ~out_select_q;
    end
  end

  for (genvar index = 0; index < $bits(beat_t); index++) begin : g_link_bit
    localparam int COPY = index * SELECT_COPIES / $bits(beat_t);
    assign link_beat[index] = out_select_q[COPY] ? out_entries[1][index] : out_entries[0][index];
  end

  // drive the encoder link
  assign enc_valid = head_valid && !port_rst;
  assign enc_data = link_beat.data;
  assign enc_sop = link_beat.sop;
  assign enc_eop = link_beat.eop;
  assign enc_bytes = link_beat.bytes;
  assign enc_tag = link_beat.tag;

  assign busy = !step_empty || stage_valid_q || residue_count_q != '0 || !buffer_empty || out_valid_q != '0;

  // check the queues and the buffer
  assert property (@(posedge clk) disable iff (rst) !step_valid || !step_full)
    else $error("step queue overflow");
  assert property (@(posedge clk) disable iff (rst) !word_valid || !word_full)
    else $error("word queue overflow");
  assert property (@(posedge clk) disable iff (rst) !emit || !buffer_full)
    else $error("output buffer overflow");
  assert property (@(posedge clk) disable iff (rst) head_valid || !behind_valid)
    else $error("output stage holds a beat behind an empty head");
  assert property (@(posedge clk) disable iff (rst) out_write_q == (out_head_q ^ out_valid_q[0] ^ out_valid_q[1]))
    else $error("output stage write select out of step");
  assert property (@(posedge clk) disable iff (rst) out_select_q == {SELECT_COPIES{out_head_q}})
    else $error("head select copies out of step");

endmodule
