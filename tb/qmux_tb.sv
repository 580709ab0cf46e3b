// Quetzal-MUX top-level testbench

`timescale 1ns / 10fs

module qmux_tb;

  localparam int LANES = 3;
  localparam int MAX_GRANTS = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int BUFFER_WORDS = 2048;
  localparam int LIST_ENTRIES = 512;
  localparam int MAX_ERRORS = 12;
  localparam int QUIET_CYCLES = 16;
  localparam real MIN_LANE_BYTES_PER_CYCLE = 8.0;
  localparam logic [LANES-1:0] ALL_LANES = '1;
  localparam logic [31:0] ID_VALUE = {16'h514D, 8'h01, 8'(LANES)};

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_LANE_BUSY = 8'h0C;
  localparam logic [7:0] REG_GRANTS = 8'h10;
  localparam logic [7:0] REG_SCRATCH = 8'h14;
  localparam logic [7:0] REG_BLOCKS = 8'h20;
  localparam logic [7:0] REG_TRUNC = 8'h30;

  typedef logic [159:0] beat_t;

  typedef struct packed {
    logic [31:0] seq;
    logic [22:0] tag;
    logic [LANES-1:0] lanes;
  } pending_t;

  // connect the design
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic grant_valid = 1'b0;
  logic [127:0] grant_desc = '0;
  logic grant_ready;

  logic dma_valid = 1'b0;
  logic [10:0] dma_addr = '0;
  logic [255:0] dma_data = '0;
  logic dma_ready;

  logic [LANES-1:0] enc_ready = '0;
  logic [LANES-1:0] enc_valid;
  logic [LANES-1:0] enc_sop;
  logic [LANES-1:0] enc_eop;
  logic [127:0] enc_data [LANES];
  logic [4:0] enc_bytes [LANES];
  logic [22:0] enc_tag [LANES];

  qmux dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .grant_valid(grant_valid),
    .grant_desc(grant_desc),
    .grant_ready(grant_ready),
    .dma_valid(dma_valid),
    .dma_addr(dma_addr),
    .dma_data(dma_data),
    .dma_ready(dma_ready),
    .enc0_ready(enc_ready[0]),
    .enc0_valid(enc_valid[0]),
    .enc0_data(enc_data[0]),
    .enc0_sop(enc_sop[0]),
    .enc0_eop(enc_eop[0]),
    .enc0_bytes(enc_bytes[0]),
    .enc0_tag(enc_tag[0]),
    .enc1_ready(enc_ready[1]),
    .enc1_valid(enc_valid[1]),
    .enc1_data(enc_data[1]),
    .enc1_sop(enc_sop[1]),
    .enc1_eop(enc_eop[1]),
    .enc1_bytes(enc_bytes[1]),
    .enc1_tag(enc_tag[1]),
    .enc2_ready(enc_ready[2]),
    .enc2_valid(enc_valid[2]),
    .enc2_data(enc_data[2]),
    .enc2_sop(enc_sop[2]),
    .enc2_eop(enc_eop[2]),
    .enc2_bytes(enc_bytes[2]),
    .enc2_tag(enc_tag[2])
  );

  // read the run settings
  string test_name = "workload";
  string revision = "base";
  bit revision_b1 = 1'b0;
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real cfg_period_ns = 5.0;

  // Inputs change this long after their clock edge, so that neither the design nor the monitors see a
  // value that was written at the edge they sample.
  real core_input_delay_ns = 0.1;
  real cfg_input_delay_ns = 0.5;

  // Keep asynchronous events off the core_clk edges. Verilator misses the clock-gate latch update
  // when another process wakes in the time step of a falling edge, so cfg_clk runs 0.13 ps off the
  // 0.5 ps grid of core_clk edges and reset pins move 0.27 ps off it.
  real cfg_grid_offset_ns = 0.00013;
  real pin_grid_offset_ns = 0.00027;
  real watchdog_ns = 40000.0;
  bit checks_armed = 1'b0;
  bit verbose = 1'b0;
  bit completed = 1'b0;
  int errors = 0;

  // draw random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // report failures
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  final begin
    if (completed && errors == 0) begin
      $display("BENCH PASS");
    end else if (errors == 0) begin
      $display("BENCH FAIL: run %s ended before its last step", test_name);
    end else begin
      $display("BENCH FAIL: run %s, %0d errors", test_name, errors);
    end
  end

  function automatic void progress(string message);
    $display("qmux_tb %0.1f ns: %s", $realtime, message);
  endfunction

  // run the clocks
  real cfg_edge_time = -1.0;
  real core_edge_time = -1.0;
  longint core_cycle = 0;

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // Record the edge time before the edge, so that a process woken by the edge can tell it is at one.
  task automatic run_cfg_clock(real phase_ns);
    #(phase_ns);
    forever begin
      cfg_edge_time = $realtime;
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // track each reset domain
  logic core_sync = 1'b1;
  logic core_staged = 1'b1;
  logic core_in_reset = 1'b1;
  logic cfg_sync = 1'b1;
  logic cfg_in_reset = 1'b1;
  int cfg_cycles_out_of_reset = 0;
  int core_reset_count = 0;
  real core_reset_entry_time = 0.0;

  // Update these views a moment after the edge, so that monitors and waiting tasks alike read the
  // values from before it.
  always @(posedge core_clk) begin
    logic pin;
    pin = core_rst_n;
    #(core_input_delay_ns / 2.0);
    core_in_reset = core_staged;
    core_staged = core_sync;
    core_sync = !pin;
  end

  always @(posedge cfg_clk) begin
    logic pin;
    pin = cfg_rst_n;
    #(cfg_input_delay_ns / 2.0);
    cfg_cycles_out_of_reset = cfg_in_reset ? 0 : cfg_cycles_out_of_reset + 1;
    cfg_in_reset = cfg_sync;
    cfg_sync = !pin;
  end

  // hold the case files
  logic [31:0] case_meta [4];
  logic [127:0] case_grants [MAX_GRANTS];
  logic [127:0] case_buffer [BUFFER_WORDS];
  logic [63:0] case_list [LIST_ENTRIES];
  int case_grant_count = 0;
  int case_truncated = 0;

  // index expected blocks by tag
  beat_t beat_store [MAX_BEATS];
  int beat_store_used = 0;
  int block_first [int];
  int block_beats [int];
  bit block_truncated [int];
  int block_lane [int];

  // mirror the memories written through the DMA port
  logic [127:0] shadow_words [BUFFER_WORDS];
  logic [63:0] shadow_list [LIST_ENTRIES];

  // count what the ports carried
  pending_t pending [$];
  int grant_seq = 0;
  int grants_accepted = 0;
  int blocks_done [LANES];
  int trunc_done [LANES];
  longint bytes_done = 0;
  int total_blocks = 0;
  longint first_grant_cycle = -1;
  longint last_eop_cycle = -1;
  int pdu_beats_in_traffic = 0;
  int list_beats_in_traffic = 0;
  int pdu_beats_taken = 0;
  int list_beats_taken = 0;
  bit list_beat_last = 1'b0;

  bit lane_open [LANES];
  int lane_tag [LANES];
  int lane_beat [LANES];
  int lane_last_seq [LANES];
  bit lane_stalled [LANES];
  beat_t lane_stalled_beat [LANES];
  int lane_blocks_started [LANES];
  real lane_close_time [LANES];

  // expect register contents
  logic [LANES-1:0] lanes_allowed = ALL_LANES;
  logic [31:0] expected_ctrl = 32'(ALL_LANES);
  logic [31:0] expected_scratch = '0;
  bit expect_desc_error = 1'b0;
  bit expect_dma_error = 1'b0;

  // STATUS.TRUNC must read 1 when trunc_status_set, and may when trunc_status_open or a truncated
  // block is in flight. A block that was in flight during a clearing write only opens it.
  bit trunc_status_set = 1'b0;
  bit trunc_status_open = 1'b0;
  int truncated_ends = 0;
  int truncated_ends_at_clear = 0;
  bit block_straddles_clear [int];

  // queue the stimulus
  logic [127:0] grant_queue [$];
  logic [266:0] dma_queue [$];
  int ready_percent [LANES];
  logic [LANES-1:0] ready_hold = '0;

  function automatic void clear_scoreboard();
    pending.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      blocks_done[lane] = 0;
      trunc_done[lane] = 0;
      lane_open[lane] = 1'b0;
      lane_tag[lane] = -1;
      lane_beat[lane] = 0;
      lane_last_seq[lane] = -1;
      lane_stalled[lane] = 1'b0;
      lane_stalled_beat[lane] = '0;
      lane_blocks_started[lane] = 0;
      lane_close_time[lane] = $realtime;
    end
    grants_accepted = 0;
    expect_desc_error = 1'b0;
    expect_dma_error = 1'b0;
    trunc_status_set = 1'b0;
    trunc_status_open = 1'b0;
    block_straddles_clear.delete();
  endfunction

  // decode descriptors
  function automatic bit descriptor_error(logic [127:0] desc);
    return desc[37:20] == 18'd0 || int'(desc[46:38]) + int'(desc[55:47]) > LIST_ENTRIES;
  endfunction

  function automatic int descriptor_tag(logic [127:0] desc);
    return int'({desc[58:56], desc[19:16], desc[15:0]});
  endfunction

  function automatic logic [127:0] make_descriptor(int user, int harq, int tbs, int pointer, int length,
                                                   int priority_level);
    logic [127:0] desc;
    desc = '0;
    desc[15:0] = user[15:0];
    desc[19:16] = harq[3:0];
    desc[37:20] = tbs[17:0];
    desc[46:38] = pointer[8:0];
    desc[55:47] = length[8:0];
    desc[58:56] = priority_level[2:0];
    return desc;
  endfunction

  // build blocks from the memories
  logic [7:0] built_bytes [$];
  bit built_truncated = 1'b0;

  function automatic logic [7:0] buffer_byte(int address);
    logic [127:0] word;
    word = shadow_words[(address % 32768) / 16];
    return word[8 * (address % 16) +: 8];
  endfunction

  function automatic void build_block(logic [127:0] desc);
    int remaining;
    int pointer;
    int length;
    logic [63:0] entry;
    int address;
    int size;
    int header;
    remaining = int'(desc[37:20]);
    pointer = int'(desc[46:38]);
    length = int'(desc[55:47]);
    built_bytes.delete();
    built_truncated = 1'b0;
    for (int i = 0; i < length; i++) begin
      entry = shadow_list[pointer + i];
      address = int'(entry[14:0]);
      size = int'(entry[30:16]);
      header = entry[40] ? 1 : (size < 256 ? 2 : 3);
      if (header + size > remaining) begin
        built_truncated = 1'b1;
        break;
      end

      // write the subheader
      if (entry[40]) begin
        built_bytes.push_back({2'b00, entry[37:32]});
      end else if (size < 256) begin
        built_bytes.push_back({2'b00, entry[37:32]});
        built_bytes.push_back(size[7:0]);
      end else begin
        built_bytes.push_back({2'b01, entry[37:32]});
        built_bytes.push_back(size[15:8]);
        built_bytes.push_back(size[7:0]);
      end

      // copy the payload
      for (int j = 0; j < size; j++) begin
        built_bytes.push_back(buffer_byte(address + j));
      end
      remaining -= header + size;
    end

    // pad the rest
    if (remaining > 0) begin
      built_bytes.push_back(8'h3F);
      repeat (remaining - 1) built_bytes.push_back(8'h00);
    end
  endfunction

  function automatic beat_t built_beat(int tag, int index);
    beat_t beat;
    int first;
    int count;
    first = 16 * index;
    count = built_bytes.size() - first;
    if (count > 16) count = 16;
    beat = '0;
    for (int j = 0; j < count; j++) begin
      beat[8 * j +: 8] = built_bytes[first + j];
    end
    beat[128] = (first + count == built_bytes.size());
    beat[129] = (index == 0);
    beat[134:130] = count[4:0];
    beat[157:135] = tag[22:0];
    return beat;
  endfunction

  function automatic int built_beat_count();
    return (built_bytes.size() + 15) / 16;
  endfunction

  // Register a bench-made block from the memory contents as the DMA port left them.
  function automatic void add_block(logic [127:0] desc);
    int tag;
    tag = descriptor_tag(desc);
    if (block_beats.exists(tag)) begin
      fail($sformatf("bench: tag %06h is already in use", tag));
    end
    build_block(desc);
    if (beat_store_used + built_beat_count() > MAX_BEATS) begin
      fail("bench: expected block store is full");
      return;
    end
    block_first[tag] = beat_store_used;
    block_beats[tag] = built_beat_count();
    block_truncated[tag] = built_truncated;
    for (int index = 0; index < built_beat_count(); index++) begin
      beat_store[beat_store_used] = built_beat(tag, index);
      beat_store_used++;
    end
  endfunction

  function automatic int lane_of(logic [127:0] desc);
    int tag;
    tag = descriptor_tag(desc);
    return block_lane.exists(tag) ? block_lane[tag] : -1;
  endfunction

  function automatic string beat_difference(beat_t expected, beat_t got);
    if (expected[157:135] != got[157:135]) begin
      return $sformatf("tag expected %06h got %06h", expected[157:135], got[157:135]);
    end
    if (expected[134:130] != got[134:130]) begin
      return $sformatf("bytes expected %0d got %0d", expected[134:130], got[134:130]);
    end
    if (expected[129] != got[129]) begin
      return $sformatf("sop expected %0d got %0d", expected[129], got[129]);
    end
    if (expected[128] != got[128]) begin
      return $sformatf("eop expected %0d got %0d", expected[128], got[128]);
    end
    for (int j = 0; j < 16; j++) begin
      if (expected[8 * j +: 8] != got[8 * j +: 8]) begin
        return $sformatf("byte %0d expected %02h got %02h", j, expected[8 * j +: 8], got[8 * j +: 8]);
      end
    end
    return "";
  endfunction

  // watch the core-domain ports
  function automatic void check_core_handshakes();
    if (core_in_reset) begin
      if (grant_ready) fail("grant_ready is high while the core domain is in reset");
      if (dma_ready) fail("dma_ready is high while the core domain is in reset");
      for (int lane = 0; lane < LANES; lane++) begin
        if (enc_valid[lane]) fail($sformatf("enc%0d_valid is high while the core domain is in reset", lane));
      end
    end
    if (dma_ready != (!core_in_reset && !list_beat_last)) begin
      fail($sformatf("dma_ready is %0d, expected %0d", dma_ready, !core_in_reset && !list_beat_last));
    end
    if (grant_ready && lanes_allowed == '0) begin
      fail("grant_ready is high while every lane is disabled");
    end
  endfunction

  function automatic void take_grant();
    logic [127:0] desc;
    pending_t entry;
    if (!(grant_valid && grant_ready)) return;
    desc = grant_desc;
    grant_seq++;
    if (verbose) progress($sformatf("grant %0d accepted, tag %06h%s", grant_seq, descriptor_tag(desc),
                                    descriptor_error(desc) ? " (error)" : ""));
    grants_accepted++;
    if (first_grant_cycle < 0) first_grant_cycle = core_cycle;
    if (descriptor_error(desc)) begin
      expect_desc_error = 1'b1;
      return;
    end
    if (!block_beats.exists(descriptor_tag(desc))) begin
      fail($sformatf("bench: descriptor %032h has no expected block", desc));
      return;
    end
    entry.seq = 32'(grant_seq);
    entry.tag = 23'(descriptor_tag(desc));
    entry.lanes = lanes_allowed;
    pending.push_back(entry);
  endfunction

  function automatic void take_dma();
    int k;
    int j;
    if (!(dma_valid && dma_ready)) begin
      list_beat_last = 1'b0;
      return;
    end
    if (verbose) progress($sformatf("DMA beat %03h accepted", dma_addr));
    if (lane_open.or() || pending.size() > 0) begin
      if (dma_addr[10]) list_beats_in_traffic++;
      else pdu_beats_in_traffic++;
    end
    if (!dma_addr[10]) pdu_beats_taken++;
    else if (dma_addr[9:7] == 3'd0) list_beats_taken++;
    if (!dma_addr[10]) begin
      k = int'(dma_addr[9:0]);
      shadow_words[2 * k] = dma_data[127:0];
      shadow_words[2 * k + 1] = dma_data[255:128];
      list_beat_last = 1'b0;
    end else begin
      list_beat_last = 1'b1;
      if (dma_addr[9:7] != 3'd0) begin
        expect_dma_error = 1'b1;
      end else begin
        j = int'(dma_addr[6:0]);
        for (int i = 0; i < 4; i++) shadow_list[4 * j + i] = dma_data[64 * i +: 64];
      end
    end
  endfunction

  function automatic void take_beat(int lane);
    beat_t got;
    beat_t expected;
    int tag;
    int index;
    pending_t entry;
    string difference;
    got = {2'b00, enc_tag[lane], enc_bytes[lane], enc_sop[lane], enc_eop[lane], enc_data[lane]};

    // check that stalled outputs hold
    if (lane_stalled[lane] && !core_in_reset) begin
      if (!enc_valid[lane]) begin
        fail($sformatf("enc%0d_valid fell before the beat was taken", lane));
      end else if (got != lane_stalled_beat[lane]) begin
        fail($sformatf("enc%0d outputs changed while stalled: %s", lane,
                       beat_difference(lane_stalled_beat[lane], got)));
      end
    end
    lane_stalled[lane] = enc_valid[lane] && !enc_ready[lane];
    lane_stalled_beat[lane] = got;
    if (!(enc_valid[lane] && enc_ready[lane])) return;

    // match a new block to its grant
    if (!lane_open[lane]) begin
      tag = int'(enc_tag[lane]);
      if (verbose) progress($sformatf("lane %0d starts tag %06h", lane, tag));
      lane_open[lane] = 1'b1;
      lane_blocks_started[lane]++;
      lane_beat[lane] = 0;
      lane_tag[lane] = -1;
      if (!enc_sop[lane]) begin
        fail($sformatf("lane %0d beat without sop outside a block", lane));
      end
      index = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (int'(pending[i].tag) == tag) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("lane %0d block with tag %06h has no accepted grant waiting for it", lane, tag));
      end else begin
        entry = pending[index];
        pending.delete(index);
        if (!entry.lanes[lane]) begin
          fail($sformatf("lane %0d took tag %06h while disabled (enabled lanes %b)", lane, tag, entry.lanes));
        end
        if (int'(entry.seq) <= lane_last_seq[lane]) begin
          fail($sformatf("lane %0d sent grant %0d after grant %0d", lane, entry.seq, lane_last_seq[lane]));
        end
        lane_last_seq[lane] = int'(entry.seq);
        lane_tag[lane] = tag;
        block_lane[tag] = lane;
      end
    end else if (enc_sop[lane]) begin
      fail($sformatf("lane %0d sop inside block %06h", lane, lane_tag[lane]));
    end

    // compare with the expected beat
    tag = lane_tag[lane];
    if (tag >= 0) begin
      if (lane_beat[lane] >= block_beats[tag]) begin
        fail($sformatf("lane %0d tag %06h has more than %0d beats", lane, tag, block_beats[tag]));
      end else begin
        expected = beat_store[block_first[tag] + lane_beat[lane]];
        difference = beat_difference(expected, got);
        if (difference != "") begin
          fail($sformatf("lane %0d tag %06h beat %0d: %s", lane, tag, lane_beat[lane], difference));
        end
      end
    end
    lane_beat[lane]++;
    bytes_done += longint'(enc_bytes[lane]);

    // close the block
    if (enc_eop[lane]) begin
      if (verbose) progress($sformatf("lane %0d ends tag %06h after %0d beats", lane, tag, lane_beat[lane]));
      lane_open[lane] = 1'b0;
      lane_close_time[lane] = $realtime;
      blocks_done[lane]++;
      total_blocks++;
      last_eop_cycle = core_cycle;
      if (tag >= 0 && block_truncated[tag]) begin
        trunc_done[lane]++;
        truncated_ends++;
        if (block_straddles_clear.exists(tag)) begin
          trunc_status_open = 1'b1;
          block_straddles_clear.delete(tag);
        end else begin
          trunc_status_set = 1'b1;
        end
      end
    end
  endfunction

  // A grant or beat taken at the entry edge itself is dropped with everything else.
  function automatic void enter_core_reset();
    clear_scoreboard();
    lanes_allowed = ALL_LANES;
    expected_ctrl = 32'(ALL_LANES);
    expected_scratch = '0;
    core_reset_count++;
    core_reset_entry_time = $realtime;
  endfunction

  always @(posedge core_clk) begin
    if (checks_armed) begin
      check_core_handshakes();
      take_grant();
      take_dma();
      for (int lane = 0; lane < LANES; lane++) take_beat(lane);
      if (core_staged && !core_in_reset) enter_core_reset();
    end
  end

  // watch the macro chip enables
  int unsigned pdu_enabled_last = 0;
  int unsigned list_enabled_last = 0;
  int quiet_cycles = 0;
  int idle_edges_checked = 0;
  int reset_edges_checked = 0;
  int pdu_enabled_seen = 0;
  int list_enabled_seen = 0;

  // The macro models count at the edge, so read them a moment later. The bench's view of the reset
  // before its own update tells whether the cycle that this edge ends was a reset cycle.
  always @(posedge core_clk) begin
    bit reset_cycle;
    bit idle_cycle;
    bit pdu_enabled;
    bit list_enabled;
    reset_cycle = core_in_reset;
    idle_cycle = traffic_idle() && !core_in_reset && !core_staged && !core_sync;
    #(core_input_delay_ns / 5.0);
    pdu_enabled = fakeram_256x128_activity::enabled_edges != pdu_enabled_last;
    list_enabled = fakeram_256x64_activity::enabled_edges != list_enabled_last;
    pdu_enabled_last = fakeram_256x128_activity::enabled_edges;
    list_enabled_last = fakeram_256x64_activity::enabled_edges;
    if (checks_armed) begin
      if (pdu_enabled) pdu_enabled_seen++;
      if (list_enabled) list_enabled_seen++;
      if (reset_cycle) begin
        reset_edges_checked++;
        if (pdu_enabled) fail("a PDU buffer macro is enabled in a cycle of core reset");
        if (list_enabled) fail("a list macro is enabled in a cycle of core reset");
      end
      quiet_cycles = idle_cycle ? quiet_cycles + 1 : 0;
      if (quiet_cycles > QUIET_CYCLES) begin
        idle_edges_checked++;
        if (pdu_enabled) fail($sformatf("a PDU buffer macro is enabled %0d cycles into an idle stretch", quiet_cycles));
        if (list_enabled) fail($sformatf("a list macro is enabled %0d cycles into an idle stretch", quiet_cycles));
      end
    end
  end

  function automatic void check_enable_coverage();
    progress($sformatf("chip enables checked low in %0d idle and %0d reset cycles", idle_edges_checked,
                       reset_edges_checked));
    if (idle_edges_checked == 0) fail("the chip-enable check found no idle stretch to judge");
    if (pdu_beats_taken > 0 && pdu_enabled_seen == 0) fail("bench: the PDU buffer models never counted an access");
    if (list_beats_taken > 0 && list_enabled_seen == 0) fail("bench: the list models never counted an access");
  endfunction

  // watch the register port
  logic cfg_req_last = 1'b0;
  logic cfg_ack_last = 1'b0;
  logic [31:0] cfg_rdata_last = '0;
  logic cfg_in_reset_last = 1'b1;
  int acks_this_request = 0;

  always @(posedge cfg_clk) begin
    if (checks_armed) begin
      if (cfg_in_reset && cfg_ack) fail("cfg_ack is high while the cfg domain is in reset");
      if (cfg_in_reset && cfg_in_reset_last && cfg_rdata != '0) begin
        fail($sformatf("cfg_rdata is %08h in cfg reset", cfg_rdata));
      end
      if (verbose && (cfg_req != cfg_req_last || cfg_ack != cfg_ack_last)) begin
        progress($sformatf("cfg_req %0d cfg_ack %0d cfg_rdata %08h", cfg_req, cfg_ack, cfg_rdata));
      end
      if (cfg_req && !cfg_req_last) acks_this_request = 0;
      if (cfg_ack && !cfg_ack_last) begin
        if (!cfg_req) fail("cfg_ack rose with no request");
        else if (acks_this_request > 0) fail("cfg_ack rose twice for one request");
        acks_this_request++;
      end
      if (!cfg_ack && cfg_ack_last && cfg_req && !cfg_in_reset && cfg_cycles_out_of_reset > 4) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_rdata != cfg_rdata_last && !(cfg_ack && !cfg_ack_last) && !cfg_in_reset
          && !(cfg_rdata == '0 && cfg_cycles_out_of_reset <= 4)) begin
        fail($sformatf("cfg_rdata changed from %08h to %08h without an acknowledge", cfg_rdata_last, cfg_rdata));
      end
    end
    cfg_req_last <= cfg_req;
    cfg_ack_last <= cfg_ack;
    cfg_rdata_last <= cfg_rdata;
    cfg_in_reset_last <= cfg_in_reset;
  end

  // drive the stimulus
  task automatic drive_grants();
    bit held;
    forever begin
      @(posedge core_clk);
      held = grant_valid && !grant_ready;
      if (grant_valid && grant_ready) void'(grant_queue.pop_front());
      #(core_input_delay_ns);
      if (!held) begin
        if (grant_queue.size() > 0) begin
          grant_valid = 1'b1;
          grant_desc = grant_queue[0];
        end else begin
          grant_valid = 1'b0;
        end
      end
    end
  endtask

  task automatic drive_dma();
    bit held;
    forever begin
      @(posedge core_clk);
      held = dma_valid && !dma_ready;
      if (dma_valid && dma_ready) void'(dma_queue.pop_front());
      #(core_input_delay_ns);
      if (!held) begin
        if (dma_queue.size() > 0) begin
          dma_valid = 1'b1;
          {dma_addr, dma_data} = dma_queue[0];
        end else begin
          dma_valid = 1'b0;
        end
      end
    end
  endtask

  task automatic drive_ready();
    forever begin
      @(posedge core_clk);
      #(core_input_delay_ns);
      for (int lane = 0; lane < LANES; lane++) begin
        enc_ready[lane] = !ready_hold[lane] && random_range(0, 99) < ready_percent[lane];
      end
    end
  endtask

  task automatic set_ready(int percent);
    for (int lane = 0; lane < LANES; lane++) ready_percent[lane] = percent;
  endtask

  // request register accesses
  event cfg_ack_taken;
  real cfg_request_time = 0.0;
  real cfg_ack_time = 0.0;

  task automatic cfg_align();
    if ($realtime != cfg_edge_time) @(posedge cfg_clk);
  endtask

  // The requester shares cfg_rst_n, so it enters and leaves reset with the cfg domain and drops its
  // request on entry.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acknowledged);
    real start;
    cfg_align();
    while (cfg_sync) @(posedge cfg_clk);
    cfg_request_time = $realtime;
    #(cfg_input_delay_ns);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    start = $realtime;
    acknowledged = 1'b0;
    rdata = '0;

    // wait for the acknowledge
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        rdata = cfg_rdata;
        acknowledged = 1'b1;
        cfg_ack_time = $realtime;
        ->cfg_ack_taken;
        #(cfg_input_delay_ns);
        cfg_req = 1'b0;
        break;
      end
      if (cfg_sync) begin
        #(cfg_input_delay_ns);
        cfg_req = 1'b0;
        break;
      end
      if ($realtime - start > 4000.0) begin
        fail($sformatf("no cfg_ack for the %s of %02h within 4 us", write ? "write" : "read", address));
        #(cfg_input_delay_ns);
        cfg_req = 1'b0;
        break;
      end
    end

    // wait for the acknowledge to fall
    while (acknowledged) begin
      @(posedge cfg_clk);
      if (!cfg_ack || cfg_sync) break;
      if ($realtime - start > 8000.0) begin
        fail($sformatf("cfg_ack stayed high after the access to %02h", address));
        break;
      end
    end
  endtask

  // One agent process carries every access, so the handshake code is built once.
  bit agent_busy = 1'b0;
  bit agent_write = 1'b0;
  logic [7:0] agent_address = '0;
  logic [31:0] agent_wdata = '0;
  logic [31:0] agent_rdata = '0;
  bit agent_acknowledged = 1'b0;

  task automatic run_register_agent();
    forever begin
      wait (agent_busy);
      cfg_access(agent_write, agent_address, agent_wdata, agent_rdata, agent_acknowledged);
      agent_busy = 1'b0;
    end
  endtask

  task automatic cfg_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acknowledged);
    agent_write = write;
    agent_address = address;
    agent_wdata = wdata;
    agent_busy = 1'b1;
    wait (!agent_busy);
    rdata = agent_rdata;
    acknowledged = agent_acknowledged;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;
    cfg_transfer(1'b0, address, '0, value, acknowledged);
    if (!acknowledged) fail($sformatf("read of %02h was not acknowledged", address));
  endtask

  // follow a write of 1 to STATUS.TRUNC
  function automatic void mark_truncated_in_flight();
    foreach (pending[i]) begin
      if (block_truncated[int'(pending[i].tag)]) block_straddles_clear[int'(pending[i].tag)] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_open[lane] && lane_tag[lane] >= 0 && block_truncated[lane_tag[lane]]) begin
        block_straddles_clear[lane_tag[lane]] = 1'b1;
      end
    end
  endfunction

  function automatic void trunc_clear_requested();
    truncated_ends_at_clear = truncated_ends;
    mark_truncated_in_flight();
  endfunction

  function automatic void trunc_clear_acknowledged();
    trunc_status_set = 1'b0;
    trunc_status_open = truncated_ends != truncated_ends_at_clear;
    mark_truncated_in_flight();
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit acknowledged;
    bit clears_trunc;
    clears_trunc = address[7:2] == REG_STATUS[7:2] && value[2];
    if (address[7:2] == REG_CTRL[7:2]) lanes_allowed = lanes_allowed | value[LANES-1:0];
    if (clears_trunc) trunc_clear_requested();
    cfg_transfer(1'b1, address, value, unused, acknowledged);
    if (!acknowledged) fail($sformatf("write of %02h was not acknowledged", address));
    case (address[7:2])
      REG_CTRL[7:2]: begin
        expected_ctrl = 32'(value[LANES-1:0]);
        lanes_allowed = value[LANES-1:0];
      end
      REG_SCRATCH[7:2]: expected_scratch = value;
      REG_STATUS[7:2]: begin
        if (value[0]) expect_desc_error = 1'b0;
        if (value[1]) expect_dma_error = 1'b0;
        if (clears_trunc) trunc_clear_acknowledged();
      end
      default: ;
    endcase
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s (%02h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // Check DESC_ERR and DMA_ERR against errors, and TRUNC against the blocks seen. TRUNC reads 0 in base.
  task automatic reg_expect_status(input logic [1:0] errors, input string name);
    logic [31:0] value;
    bit must_be_set;
    bit may_be_set;
    must_be_set = revision_b1 && trunc_status_set;
    may_be_set = revision_b1 && (trunc_status_set || trunc_status_open || truncated_in_flight() > 0);
    reg_read(REG_STATUS, value);
    may_be_set |= revision_b1 && (trunc_status_set || trunc_status_open || truncated_in_flight() > 0);
    if (value[1:0] != errors || value[31:3] != '0) begin
      fail($sformatf("%s (%02h) reads %08h, expected %08h with bit 2 %s", name, REG_STATUS, value, 32'(errors),
                     must_be_set ? "set" : may_be_set ? "either" : "clear"));
    end else if (value[2] && !may_be_set) begin
      fail($sformatf("%s (%02h) reads %08h: TRUNC is set %s", name, REG_STATUS, value,
                     revision_b1 ? "with no truncated block since it was cleared" : "in the base revision"));
    end else if (!value[2] && must_be_set) begin
      fail($sformatf("%s (%02h) reads %08h: TRUNC is clear after a truncated block", name, REG_STATUS, value));
    end
  endtask

  function automatic int truncated_in_flight();
    int count;
    count = 0;
    foreach (pending[i]) if (block_truncated[int'(pending[i].tag)]) count++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_open[lane] && lane_tag[lane] >= 0 && block_truncated[lane_tag[lane]]) count++;
    end
    return count;
  endfunction

  function automatic int counter_now(logic [7:0] address, bit upper);
    int lane;
    lane = int'(address[3:2]);
    if (address == REG_GRANTS) return grants_accepted;
    if (address[7:4] == REG_BLOCKS[7:4]) return blocks_done[lane];
    return trunc_done[lane] + (upper ? truncated_in_flight() : 0);
  endfunction

  // A counter read while traffic runs lies between the bench's counts at the request and at the acknowledge.
  task automatic reg_expect_counter(input logic [7:0] address, input string name);
    int low;
    int high;
    logic [31:0] value;
    low = counter_now(address, 1'b0);
    reg_read(address, value);
    high = counter_now(address, 1'b1);
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s (%02h) reads %0d, expected %0d to %0d", name, address, value, low, high));
    end
  endtask

  // A lane that sends one block across the whole access must read busy. One that has been idle for 20
  // cycles, with no grant waiting anywhere, must read idle.
  task automatic reg_expect_lane_busy(input string what);
    logic [31:0] value;
    bit open_before [LANES];
    int started_before [LANES];
    int seq_before;
    bit quiet_before;
    real start;
    start = $realtime;
    seq_before = grant_seq;
    quiet_before = pending.size() == 0;
    for (int lane = 0; lane < LANES; lane++) begin
      open_before[lane] = lane_open[lane];
      started_before[lane] = lane_blocks_started[lane];
    end
    reg_read(REG_LANE_BUSY, value);
    if (value[31:LANES] != '0) fail($sformatf("%s: LANE_BUSY reads %08h", what, value));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_blocks_started[lane] != started_before[lane]) continue;
      if (open_before[lane] && lane_open[lane] && !value[lane]) begin
        fail($sformatf("%s: LANE_BUSY bit %0d is low while lane %0d sends a block", what, lane, lane));
      end
      if (!open_before[lane] && !lane_open[lane] && quiet_before && pending.size() == 0 && grant_seq == seq_before
          && start - lane_close_time[lane] > 20.0 * period_ns && value[lane]) begin
        fail($sformatf("%s: LANE_BUSY bit %0d is high on an idle lane", what, lane));
      end
    end
  endtask

  task automatic check_registers_idle();
    progress("checking every register");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, expected_ctrl, "CTRL");
    reg_expect_status({expect_dma_error, expect_desc_error}, "STATUS");
    reg_expect(REG_LANE_BUSY, '0, "LANE_BUSY");
    reg_expect(REG_GRANTS, 32'(grants_accepted), "GRANTS");
    reg_expect(REG_SCRATCH, expected_scratch, "SCRATCH");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(REG_BLOCKS + 8'(4 * lane), 32'(blocks_done[lane]), $sformatf("BLOCKS_%0d", lane));
      reg_expect(REG_TRUNC + 8'(4 * lane), 32'(trunc_done[lane]), $sformatf("TRUNC_%0d", lane));
    end
  endtask

  // wait for traffic
  function automatic bit traffic_idle();
    if (grant_queue.size() > 0 || grant_valid || dma_queue.size() > 0 || dma_valid) return 1'b0;
    if (pending.size() > 0) return 1'b0;
    for (int lane = 0; lane < LANES; lane++) if (lane_open[lane]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(real limit_ns);
    real start;
    start = $realtime;
    while (!traffic_idle()) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("traffic did not finish within %0.0f ns: %0d grants waiting for a block, %0d queued",
                       limit_ns, pending.size(), grant_queue.size()));
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_open[lane]) begin
            fail($sformatf("lane %0d stopped at beat %0d of tag %06h", lane, lane_beat[lane], lane_tag[lane]));
          end
        end
        return;
      end
    end
    repeat (40) @(posedge core_clk);
  endtask

  task automatic wait_dma_done();
    while (dma_queue.size() > 0 || dma_valid) @(posedge core_clk);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // load a case
  task automatic load_case(string name);
    string path;
    int cursor;
    int tag;
    int count;
    longint total_bytes;
    int errors_in_case;
    bit good;
    path = {case_root, "/", name, "/"};
    progress($sformatf("loading case %s", name));

    // read the files
    for (int i = 0; i < 4; i++) case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({path, "meta.hex"}, case_meta);
    if (case_meta[0] == 0 || case_meta[0] > MAX_GRANTS || case_meta[1] == 0 || case_meta[1] > MAX_BEATS) begin
      fail($sformatf("case %s cannot be read from %s (meta.hex missing or out of range)", name, path));
      $finish;
      return;
    end
    case_grant_count = int'(case_meta[0]);
    // Preset the last line of each array, because $readmemh leaves a short file's tail untouched.
    case_buffer[BUFFER_WORDS - 1] = {4{32'hDEAD_BEEF}};
    case_list[LIST_ENTRIES - 1] = {2{32'hDEAD_BEEF}};
    case_grants[case_grant_count - 1] = {4{32'hDEAD_BEEF}};
    beat_store[int'(case_meta[1]) - 1] = {5{32'hDEAD_BEEF}};
    $readmemh({path, "buffer.hex"}, case_buffer);
    $readmemh({path, "list.hex"}, case_list);
    $readmemh({path, "grants.hex"}, case_grants, 0, case_grant_count - 1);
    $readmemh({path, "expected.hex"}, beat_store, 0, int'(case_meta[1]) - 1);
    if (case_buffer[BUFFER_WORDS - 1] == {4{32'hDEAD_BEEF}} || case_list[LIST_ENTRIES - 1] == {2{32'hDEAD_BEEF}}
        || case_grants[case_grant_count - 1] == {4{32'hDEAD_BEEF}}
        || beat_store[int'(case_meta[1]) - 1] == {5{32'hDEAD_BEEF}}) begin
      fail($sformatf("case %s: a file in %s is missing or short", name, path));
      $finish;
      return;
    end
    beat_store_used = int'(case_meta[1]);
    block_first.delete();
    block_beats.delete();
    block_truncated.delete();
    block_lane.delete();
    for (int w = 0; w < BUFFER_WORDS; w++) shadow_words[w] = case_buffer[w];
    for (int e = 0; e < LIST_ENTRIES; e++) shadow_list[e] = case_list[e];

    // index the expected blocks by tag
    cursor = 0;
    errors_in_case = 0;
    total_bytes = 0;
    case_truncated = 0;
    for (int g = 0; g < case_grant_count; g++) begin
      if (descriptor_error(case_grants[g])) begin
        errors_in_case++;
        continue;
      end
      tag = descriptor_tag(case_grants[g]);
      if (block_beats.exists(tag)) fail($sformatf("case %s: tag %06h appears twice", name, tag));
      count = 0;
      while (cursor + count < beat_store_used) begin
        count++;
        if (beat_store[cursor + count - 1][128]) break;
      end
      block_first[tag] = cursor;
      block_beats[tag] = count;

      // compare expected.hex with the block built from the specification
      build_block(case_grants[g]);
      block_truncated[tag] = built_truncated;
      if (built_truncated) case_truncated++;
      good = built_beat_count() == count;
      for (int index = 0; index < count && good; index++) begin
        if (beat_store[cursor + index] != built_beat(tag, index)) good = 1'b0;
      end
      if (!good) fail($sformatf("case %s: expected.hex disagrees with the block format for grant %0d", name, g));
      total_bytes += built_bytes.size();
      cursor += count;
    end
    if (cursor != beat_store_used || errors_in_case != int'(case_meta[2]) || total_bytes != longint'(case_meta[3]))
    begin
      fail($sformatf("case %s: meta.hex does not match (beats %0d/%0d, errors %0d/%0d, bytes %0d/%0d)", name,
                     cursor, beat_store_used, errors_in_case, case_meta[2], total_bytes, case_meta[3]));
    end
    progress($sformatf("case %s: %0d grants, %0d in error, %0d truncated, %0d beats", name, case_grant_count,
                       errors_in_case, case_truncated, beat_store_used));
  endtask

  function automatic void queue_pdu_beat(int k, logic [255:0] data);
    dma_queue.push_back({1'b0, 10'(k), data});
  endfunction

  function automatic void queue_list_beat(int j, logic [255:0] data);
    dma_queue.push_back({1'b1, 3'b000, 7'(j), data});
  endfunction

  function automatic void queue_case_image();
    for (int j = 0; j < LIST_ENTRIES / 4; j++) begin
      queue_list_beat(j, {case_list[4 * j + 3], case_list[4 * j + 2], case_list[4 * j + 1], case_list[4 * j]});
    end
    for (int k = 0; k < BUFFER_WORDS / 2; k++) begin
      queue_pdu_beat(k, {case_buffer[2 * k + 1], case_buffer[2 * k]});
    end
  endfunction

  // Load the buffer and list memory through the DMA port, as software does.
  task automatic load_images();
    longint start;
    start = core_cycle;
    queue_case_image();
    wait_dma_done();
    @(posedge core_clk);
    for (int w = 0; w < BUFFER_WORDS; w++) begin
      if (shadow_words[w] != case_buffer[w]) fail($sformatf("bench: buffer word %0d not loaded", w));
    end
    for (int e = 0; e < LIST_ENTRIES; e++) begin
      if (shadow_list[e] != case_list[e]) fail($sformatf("bench: list entry %0d not loaded", e));
    end
    progress($sformatf("memories loaded through the DMA port in %0d cycles", core_cycle - start));
  endtask

  function automatic void queue_case_grants();
    for (int g = 0; g < case_grant_count; g++) grant_queue.push_back(case_grants[g]);
  endfunction

  task automatic run_case_grants(real limit_ns);
    queue_case_grants();
    wait_idle(limit_ns);
  endtask

  // move the reset pins
  task automatic at_core_phase(real fraction);
    @(posedge core_clk);
    #(fraction * period_ns + pin_grid_offset_ns);
  endtask

  task automatic wait_core_reset_entry();
    while (!(core_staged && !core_in_reset)) @(posedge core_clk);
  endtask

  task automatic wait_core_reset_exit();
    while (!(!core_staged && core_in_reset)) @(posedge core_clk);
  endtask

  task automatic wait_core_running();
    while (core_sync || core_staged || core_in_reset) @(posedge core_clk);
  endtask

  task automatic wait_cfg_running();
    while (cfg_sync || cfg_in_reset) @(posedge cfg_clk);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #60.0;
    checks_armed = 1'b1;
    at_core_phase(random_range(0, 999) * 0.001);
    core_rst_n = 1'b1;
    cfg_align();
    #(random_range(1, 4999) * 0.001 + pin_grid_offset_ns);
    cfg_rst_n = 1'b1;
    wait_core_running();
    wait_cfg_running();
    wait_core_cycles(4);
    progress("out of reset");
  endtask

  // run the workload
  task automatic run_workload();
    real cycles;
    load_case("workload");
    load_images();
    set_ready(100);
    first_grant_cycle = -1;
    bytes_done = 0;
    progress("offering the workload grants back to back");
    run_case_grants(15000.0);
    cycles = real'(last_eop_cycle - first_grant_cycle);
    $display("FIGURE lane_bytes_per_cycle %0.3f", real'(bytes_done) / cycles / LANES);
    $display("FIGURE bytes_per_cycle %0.3f", real'(bytes_done) / cycles);
    $display("FIGURE cycles %0d", last_eop_cycle - first_grant_cycle);
    progress($sformatf("%0d blocks, %0d bytes", total_blocks, bytes_done));
    if (real'(bytes_done) / cycles / LANES < MIN_LANE_BYTES_PER_CYCLE) begin
      fail($sformatf("%0.3f bytes per cycle per lane, below the specification's %0.1f",
                     real'(bytes_done) / cycles / LANES, MIN_LANE_BYTES_PER_CYCLE));
    end
    check_registers_idle();
  endtask

  task automatic run_backpressure();
    load_case("small");
    load_images();
    for (int pass = 0; pass < 3; pass++) begin
      for (int lane = 0; lane < LANES; lane++) ready_percent[lane] = random_range(15, 90);
      progress($sformatf("pass %0d, ready %0d%% %0d%% %0d%%", pass, ready_percent[0], ready_percent[1],
                         ready_percent[2]));
      queue_case_grants();

      // stall one lane or every lane for a while
      while (!traffic_idle()) begin
        wait_core_cycles(random_range(20, 120));
        ready_hold = (random_range(0, 3) == 0) ? ALL_LANES : LANES'(1 << random_range(0, LANES - 1));
        reg_expect_lane_busy("LANE_BUSY with stalled lanes");
        ready_hold = '0;
      end
      wait_idle(15000.0);
    end
    set_ready(100);
    check_registers_idle();
  endtask

  // find space that no case grant uses
  bit word_used [BUFFER_WORDS];
  bit entry_used [LIST_ENTRIES];

  function automatic void mark_case_usage();
    logic [63:0] entry;
    int pointer;
    int length;
    int first_word;
    int last_word;
    for (int w = 0; w < BUFFER_WORDS; w++) word_used[w] = 1'b0;
    for (int e = 0; e < LIST_ENTRIES; e++) entry_used[e] = 1'b0;
    for (int g = 0; g < case_grant_count; g++) begin
      if (descriptor_error(case_grants[g])) continue;
      pointer = int'(case_grants[g][46:38]);
      length = int'(case_grants[g][55:47]);
      for (int i = 0; i < length; i++) begin
        entry_used[pointer + i] = 1'b1;
        entry = case_list[pointer + i];
        if (entry[30:16] == 0) continue;
        first_word = int'(entry[14:0]) / 16;
        last_word = (int'(entry[14:0]) + int'(entry[30:16]) - 1) / 16;
        for (int w = first_word; w <= last_word; w++) word_used[w % BUFFER_WORDS] = 1'b1;
      end
    end
  endfunction

  function automatic int find_free_beats(int count);
    int start;
    int k;
    bit free;
    start = random_range(0, BUFFER_WORDS / 2 - 1);
    for (int attempt = 0; attempt < BUFFER_WORDS / 2; attempt++) begin
      k = (start + attempt) % (BUFFER_WORDS / 2);
      if (k + count > BUFFER_WORDS / 2) continue;
      free = 1'b1;
      for (int i = 0; i < 2 * count; i++) if (word_used[2 * k + i]) free = 1'b0;
      if (free) return k;
    end
    return -1;
  endfunction

  function automatic int find_free_list_beat();
    int start;
    int j;
    start = random_range(0, LIST_ENTRIES / 4 - 1);
    for (int attempt = 0; attempt < LIST_ENTRIES / 4; attempt++) begin
      j = (start + attempt) % (LIST_ENTRIES / 4);
      if (!entry_used[4 * j] && !entry_used[4 * j + 1] && !entry_used[4 * j + 2] && !entry_used[4 * j + 3]) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) data[32 * i +: 32] = random32();
    return data;
  endfunction

  logic [127:0] new_grants [$];

  // Write new SDUs and list entries into unused space and describe grants that read them.
  function automatic void queue_new_content(int grant_count, int user_base);
    logic [255:0] list_data;
    logic [63:0] entry;
    int entries;
    int size;
    int offset;
    int beats;
    int k;
    int j;
    int tbs;
    int header;
    int choice;
    for (int g = 0; g < grant_count; g++) begin
      j = find_free_list_beat();
      if (j < 0) begin
        fail("bench: no free list entries");
        return;
      end
      entries = random_range(1, 4);
      list_data = random_data();
      tbs = 0;
      for (int i = 0; i < entries; i++) begin
        entry = '0;
        if (random_range(0, 7) == 0) begin
          size = random_range(1, 8);
          entry[40] = 1'b1;
          header = 1;
        end else begin
          size = random_range(1, 400);
          header = size < 256 ? 2 : 3;
        end
        offset = random_range(0, 31);
        beats = (offset + size + 31) / 32;
        k = find_free_beats(beats);
        if (k < 0) begin
          fail("bench: no free buffer words");
          return;
        end
        for (int b = 0; b < beats; b++) begin
          queue_pdu_beat(k + b, random_data());
          word_used[2 * (k + b)] = 1'b1;
          word_used[2 * (k + b) + 1] = 1'b1;
        end
        entry[14:0] = 15'(32 * k + offset);
        entry[30:16] = 15'(size);
        entry[37:32] = 6'(random_range(1, 32));
        list_data[64 * i +: 64] = entry;
        tbs += header + size;
      end
      for (int i = 0; i < 4; i++) entry_used[4 * j + i] = 1'b1;
      queue_list_beat(j, list_data);

      // fit exactly, pad or truncate
      choice = random_range(0, 3);
      if (choice == 1) tbs += random_range(1, 40);
      if (choice == 2 && tbs > 8) tbs -= random_range(1, 8);
      if (choice == 3) tbs += 1;
      new_grants.push_back(make_descriptor(user_base + g, random_range(0, 15), tbs, 4 * j, entries,
                                           random_range(0, 7)));
    end
  endfunction

  task automatic run_dma_traffic();
    int bad_beat;
    load_case("small");
    load_images();
    mark_case_usage();
    for (int lane = 0; lane < LANES; lane++) ready_percent[lane] = random_range(50, 100);

    // write unused space while the case grants walk
    progress("case grants running, DMA writes to unused words and list entries");
    queue_case_grants();
    new_grants.delete();
    wait_core_cycles(random_range(10, 40));
    queue_new_content(8, 16'hD000);

    // A list beat with dma_addr[9:7] set must be dropped, so aim it at a new list beat.
    bad_beat = int'(new_grants[0][46:38]) / 4;
    dma_queue.push_back({1'b1, 3'b101, 7'(bad_beat), random_data()});
    pdu_beats_in_traffic = 0;
    list_beats_in_traffic = 0;
    wait_dma_done();
    @(posedge core_clk);
    progress($sformatf("%0d buffer beats and %0d list beats written while blocks were in progress",
                       pdu_beats_in_traffic, list_beats_in_traffic));
    if (pdu_beats_in_traffic == 0 || list_beats_in_traffic == 0) fail("no DMA beat was written during traffic");

    // offer grants that read the new data
    foreach (new_grants[g]) add_block(new_grants[g]);
    progress($sformatf("offering %0d grants on the new data", new_grants.size()));
    foreach (new_grants[g]) grant_queue.push_back(new_grants[g]);
    wait_idle(15000.0);

    // repeat them while the DMA rewrites words with their own contents
    for (int i = 0; i < 64; i++) begin
      int k;
      k = random_range(0, BUFFER_WORDS / 2 - 1);
      queue_pdu_beat(k, {shadow_words[2 * k + 1], shadow_words[2 * k]});
    end
    foreach (new_grants[g]) grant_queue.push_back(new_grants[g]);
    wait_idle(15000.0);
    check_registers_idle();
    reg_write(REG_STATUS, 32'h2);
    reg_expect_status(2'b00, "STATUS after clearing DMA_ERR");
  endtask

  task automatic run_truncation();
    load_case("truncation");
    load_images();
    set_ready(100);
    run_case_grants(15000.0);
    if (total_blocks != case_grant_count - int'(case_meta[2])) fail("bench: blocks missing");
    check_registers_idle();
    reg_write(REG_STATUS, 32'h1);
    reg_expect_status(2'b00, "STATUS after clearing DESC_ERR");
  endtask

  // check where a single grant goes
  task automatic expect_single_grant_lane(input logic [127:0] desc, input int lane, input string what);
    block_lane.delete(descriptor_tag(desc));
    grant_queue.push_back(desc);
    wait_idle(15000.0);
    if (lane_of(desc) != lane) fail($sformatf("%s: block went to lane %0d, expected %0d", what, lane_of(desc), lane));
  endtask

  task automatic run_registers();
    logic [127:0] short_desc;
    logic [7:0] unmapped [6];
    logic [31:0] patterns [5];
    load_case("small");
    load_images();
    set_ready(70);

    // read the reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'(ALL_LANES), "CTRL reset value");
    reg_expect_status(2'b00, "STATUS reset value");
    reg_expect(REG_LANE_BUSY, '0, "LANE_BUSY reset value");
    reg_expect(REG_GRANTS, '0, "GRANTS reset value");
    reg_expect(REG_SCRATCH, '0, "SCRATCH reset value");

    // access every register with traffic running
    progress("register accesses with traffic running");
    queue_case_grants();
    repeat (3) reg_expect(REG_ID, ID_VALUE, "ID back to back");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0123_4567};
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      reg_expect(REG_SCRATCH, patterns[i], "SCRATCH");
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'(ALL_LANES), "CTRL after writing ones");
    repeat (4) reg_expect_lane_busy("LANE_BUSY with traffic");
    reg_expect_counter(REG_GRANTS, "GRANTS");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect_counter(REG_BLOCKS + 8'(4 * lane), $sformatf("BLOCKS_%0d", lane));
      reg_expect_counter(REG_TRUNC + 8'(4 * lane), $sformatf("TRUNC_%0d", lane));
    end

    // write the read-only registers
    reg_write(REG_ID, 32'h0000_0000);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_LANE_BUSY, 32'hFFFF_FFFF);
    reg_write(REG_GRANTS, 32'h0000_0000);
    reg_expect_counter(REG_GRANTS, "GRANTS after a write");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(REG_BLOCKS + 8'(4 * lane), 32'h0000_00FF);
      reg_write(REG_TRUNC + 8'(4 * lane), 32'h0000_00FF);
      reg_expect_counter(REG_BLOCKS + 8'(4 * lane), $sformatf("BLOCKS_%0d after a write", lane));
      reg_expect_counter(REG_TRUNC + 8'(4 * lane), $sformatf("TRUNC_%0d after a write", lane));
    end

    // access unmapped addresses and the low address bits
    unmapped = '{8'h18, 8'h1C, 8'h40, 8'h44, 8'h80, 8'hFC};
    reg_write(REG_SCRATCH, 32'h1357_9BDF);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], '0, "unmapped address");
    end
    reg_expect(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after unmapped writes");
    reg_expect(REG_CTRL, 32'(ALL_LANES), "CTRL after unmapped writes");
    reg_write(REG_SCRATCH | 8'h3, 32'h2468_ACE0);
    reg_expect(REG_SCRATCH | 8'h1, 32'h2468_ACE0, "SCRATCH through address bits 1:0");
    wait_idle(15000.0);
    check_registers_idle();

    // set and clear the STATUS bits
    progress("STATUS write-one-to-clear");
    grant_queue.push_back(make_descriptor(16'hE001, 0, 0, 0, 1, 0));
    grant_queue.push_back(make_descriptor(16'hE002, 0, 100, 500, 13, 0));
    dma_queue.push_back({1'b1, 3'b010, 7'(int'(case_grants[0][46:38]) / 4), random_data()});
    wait_idle(5000.0);
    reg_expect_status(2'b11, "STATUS after errors");
    reg_write(REG_STATUS, 32'hFFFF_FFFC);
    reg_expect_status(2'b11, "STATUS after writing zeros to its bits");
    reg_write(REG_STATUS, 32'h2);
    reg_expect_status(2'b01, "STATUS after clearing DMA_ERR");
    reg_write(REG_STATUS, 32'h1);
    reg_expect_status(2'b00, "STATUS after clearing DESC_ERR");
    grant_queue.push_back(make_descriptor(16'hE003, 0, 0, 7, 0, 0));
    wait_idle(5000.0);
    reg_expect_status(2'b01, "STATUS after another error descriptor");
    reg_write(REG_STATUS, 32'h1);

    // show that the dropped list beat wrote nothing
    progress("case grants again after the dropped list beat");
    run_case_grants(15000.0);

    // disable and enable lanes
    progress("lane enables");
    set_ready(100);
    reg_write(REG_CTRL, 32'h0);
    block_lane.delete(descriptor_tag(case_grants[1]));
    grant_queue.push_back(case_grants[1]);
    wait_core_cycles(200);
    if (pending.size() != 0 || grant_queue.size() != 1) fail("a grant was accepted with every lane disabled");
    reg_write(REG_CTRL, 32'h4);
    wait_idle(15000.0);
    if (lane_of(case_grants[1]) != 2) fail("the grant did not go to lane 2, the only one enabled");
    reg_write(REG_CTRL, 32'h6);
    expect_single_grant_lane(case_grants[2], 1, "lowest enabled lane");
    reg_write(REG_CTRL, 32'(ALL_LANES));
    expect_single_grant_lane(case_grants[3], 0, "lowest free lane");

    // disable a busy lane
    ready_hold = ALL_LANES;
    block_lane.delete(descriptor_tag(case_grants[4]));
    grant_queue.push_back(case_grants[4]);
    grant_queue.push_back(case_grants[5]);
    wait_core_cycles(100);
    reg_expect(REG_LANE_BUSY, 32'h3, "LANE_BUSY with two lanes stalled");
    reg_write(REG_CTRL, 32'(ALL_LANES) & ~32'h1);
    wait_core_cycles(50);
    ready_hold = '0;
    wait_idle(15000.0);
    if (lane_of(case_grants[4]) != 0) fail("the stalled block did not finish on lane 0");
    expect_single_grant_lane(case_grants[6], 1, "lowest lane with lane 0 disabled");
    reg_write(REG_CTRL, 32'(ALL_LANES));

    // hold short blocks in the packers after their walkers have finished
    progress("LANE_BUSY with blocks held only in the packers");
    ready_hold = ALL_LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      short_desc = case_grants[7 + lane];
      short_desc[15:0] = 16'(32'hE100 + lane);
      short_desc[37:20] = 18'd100;
      add_block(short_desc);
      grant_queue.push_back(short_desc);
    end
    wait_core_cycles(200);
    reg_expect(REG_LANE_BUSY, 32'(ALL_LANES), "LANE_BUSY with every block held in its packer");
    ready_hold = '0;
    wait_idle(15000.0);
    check_registers_idle();
  endtask

  // reset the core domain in mid-traffic
  task automatic run_core_reset();
    real fall_phase [5];
    real rise_phase [5];
    logic [31:0] value;
    bit acknowledged;
    longint threshold;
    fall_phase = '{0.1, 0.3, 0.5, 0.7, 0.9};
    rise_phase = '{0.6, 0.2, 0.85, 0.45, 0.05};
    load_case("small");
    load_images();
    for (int round = 0; round < 5; round++) begin
      reg_write(REG_CTRL, 32'(ALL_LANES) & ~32'h1);
      reg_write(REG_SCRATCH, 32'h5CA7_0000 + 32'(round));
      set_ready(80);
      bytes_done = 0;

      // start traffic and DMA beats that rewrite words with their own contents
      queue_case_grants();
      for (int i = 0; i < 300; i++) begin
        int k;
        k = random_range(0, BUFFER_WORDS / 2 - 1);
        if (i % 8 == 0) begin
          k = k % (LIST_ENTRIES / 4);
          queue_list_beat(k, {case_list[4 * k + 3], case_list[4 * k + 2], case_list[4 * k + 1], case_list[4 * k]});
        end else begin
          queue_pdu_beat(k, {case_buffer[2 * k + 1], case_buffer[2 * k]});
        end
      end
      threshold = longint'(random_range(500, 3000));
      while (bytes_done < threshold) @(posedge core_clk);

      // assert at one phase of the cycle
      progress($sformatf("core reset %0d, pin falls %0.2f of a cycle after an edge", round, fall_phase[round]));
      at_core_phase(fall_phase[round]);
      core_rst_n = 1'b0;
      wait_core_reset_entry();
      @(posedge core_clk);
      if (grant_queue.size() == 0) grant_queue.push_back(case_grants[0]);
      if (dma_queue.size() == 0) queue_pdu_beat(0, {case_buffer[1], case_buffer[0]});

      // raise an access in reset and release at another phase
      fork
        cfg_transfer(1'b0, REG_CTRL, '0, value, acknowledged);
        begin
          @(posedge cfg_clk);
          wait_core_cycles(random_range(2, 6));
          at_core_phase(rise_phase[round]);
          core_rst_n = 1'b1;
          wait_core_reset_exit();
          @(posedge core_clk);
          if (!grant_valid) fail("bench: no grant offered in the first cycle after reset");
          if (!dma_valid) fail("bench: no DMA beat offered in the first cycle after reset");
        end
      join
      if (!acknowledged) fail("the CTRL read raised in core reset was not acknowledged");
      else if (value != 32'(ALL_LANES)) fail($sformatf("CTRL read in core reset gave %08h, not its reset value", value));

      // check reset values, then traffic again
      reg_expect(REG_SCRATCH, '0, "SCRATCH after core reset");
      reg_expect_status(2'b00, "STATUS after core reset");
      reg_expect_counter(REG_GRANTS, "GRANTS after core reset");
      for (int lane = 0; lane < LANES; lane++) begin
        reg_expect_counter(REG_BLOCKS + 8'(4 * lane), $sformatf("BLOCKS_%0d after core reset", lane));
      end
      wait_idle(15000.0);
      progress("case grants again after the reset");
      run_case_grants(15000.0);
      check_registers_idle();
    end
  endtask

  // reset the cfg domain with traffic running
  bit traffic_on = 1'b0;

  task automatic run_background_traffic();
    while (traffic_on) begin
      queue_case_grants();
      while (!traffic_idle()) @(posedge core_clk);
      wait_core_cycles(random_range(0, 60));
    end
  endtask

  task automatic pulse_cfg_reset(real low_ns);
    cfg_rst_n = 1'b0;
    #(low_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic check_scratch_after_reset(input logic [31:0] old_value, input logic [31:0] offered,
                                           input bit acknowledged, input string what);
    logic [31:0] value;
    logic [31:0] fresh;

    // read in the first cycle, then look for a repeated write
    reg_read(REG_SCRATCH, value);
    if (acknowledged && value != offered) fail($sformatf("%s: SCRATCH %08h, acknowledged write %08h", what, value,
                                                         offered));
    if (value != old_value && value != offered) fail($sformatf("%s: SCRATCH %08h, neither %08h nor %08h", what, value,
                                                            old_value, offered));
    fresh = random32();
    reg_write(REG_SCRATCH, fresh);
    #300.3;
    reg_expect(REG_SCRATCH, fresh, $sformatf("%s: SCRATCH some time later", what));
    reg_expect(REG_ID, ID_VALUE, $sformatf("%s: ID", what));
  endtask

  task automatic run_cfg_reset();
    real between_phase [5];
    real write_offset [11];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] offered;
    bit acknowledged;
    real start;
    between_phase = '{0.4, 1.4, 2.6, 3.6, 4.6};
    write_offset = '{0.7, 3.3, 6.1, 9.2, 12.9, 16.4, 21.8, 27.5, 33.1, 41.6, 48.2};
    load_case("small");
    load_images();
    set_ready(80);
    traffic_on = 1'b1;
    fork
      run_background_traffic();
    join_none

    // reset between accesses
    reg_write(REG_CTRL, 32'hB);
    for (int i = 0; i < 5; i++) begin
      progress($sformatf("cfg reset between accesses, %0.1f ns after an edge", between_phase[i]));
      reg_write(REG_SCRATCH, 32'hC0DE_0000 + 32'(i));
      cfg_align();
      #(between_phase[i]);
      pulse_cfg_reset(real'(random_range(2, 4)) * cfg_period_ns + 1.3);
      check_scratch_after_reset(32'hC0DE_0000 + 32'(i), 32'hC0DE_0000 + 32'(i), 1'b1, "reset between accesses");
    end

    // reset during a write and during a read
    foreach (write_offset[i]) begin
      progress($sformatf("cfg reset %0.1f ns into a write", write_offset[i]));
      old_value = 32'hBEF0_0000 + 32'(i);
      offered = 32'hAF7E_0000 + 32'(i);
      reg_write(REG_SCRATCH, old_value);
      fork
        cfg_transfer(1'b1, REG_SCRATCH, offered, value, acknowledged);
        begin
          cfg_align();
          #(write_offset[i]);
          pulse_cfg_reset(3.0 * cfg_period_ns);
        end
      join
      check_scratch_after_reset(old_value, offered, acknowledged, $sformatf("write with reset at %0.1f ns",
                                                                         write_offset[i]));

      progress($sformatf("cfg reset %0.1f ns into a read", write_offset[i]));
      fork
        cfg_transfer(1'b0, REG_SCRATCH, '0, value, acknowledged);
        begin
          cfg_align();
          #(write_offset[i]);
          pulse_cfg_reset(3.0 * cfg_period_ns);
        end
      join
      if (acknowledged && value != expected_scratch) begin
        fail($sformatf("read acknowledged before cfg reset gave %08h, expected %08h", value, expected_scratch));
      end
      reg_expect(REG_CTRL, expected_ctrl, "CTRL, first access after cfg reset");
    end

    // reset just after cfg_ack rose on a read
    progress("cfg reset just after cfg_ack rose on a read");
    reg_write(REG_SCRATCH, 32'h0ACC_0001);
    fork
      cfg_transfer(1'b0, REG_SCRATCH, '0, value, acknowledged);
      begin
        @(cfg_ack_taken);
        #0.5;
        pulse_cfg_reset(3.0 * cfg_period_ns);
      end
    join
    if (!acknowledged || value != 32'h0ACC_0001) fail($sformatf("read before the reset gave %08h", value));
    check_scratch_after_reset(32'h0ACC_0001, 32'h0ACC_0001, 1'b1, "reset after cfg_ack");

    // The execution of a CTRL write of 0 shows as grant_ready falling, which times the 5 ns pulse.
    progress("5 ns cfg reset pulse just after a write was executed");
    traffic_on = 1'b0;
    wait_idle(15000.0);
    if (!grant_ready) fail("grant_ready is low with every lane idle");
    fork
      cfg_transfer(1'b1, REG_CTRL, 32'h0, value, acknowledged);
      begin
        start = $realtime;
        while (grant_ready && $realtime - start < 2000.0) @(posedge core_clk);
        if (grant_ready) fail("the CTRL write of 0 never lowered grant_ready");
        #0.3;
        pulse_cfg_reset(5.0);
      end
    join
    lanes_allowed = '0;
    reg_write(REG_CTRL, 32'(ALL_LANES));
    start = $realtime;
    while ($realtime - start < 300.0) begin
      @(posedge core_clk);
      if (!grant_ready) begin
        fail("grant_ready fell again, so the CTRL write was repeated after the cfg reset");
        break;
      end
    end
    reg_expect(REG_CTRL, 32'(ALL_LANES), "CTRL after the 5 ns pulse");

    // hold a taken STATUS clear across a reset, then look for a second clear
    progress("request taken before a cfg reset and held across it");
    dma_queue.push_back({1'b1, 3'b100, 7'd0, random_data()});
    wait_dma_done();
    wait_core_cycles(20);
    cfg_align();
    #(cfg_input_delay_ns);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = REG_STATUS;
    cfg_wdata = 32'h2;
    start = $realtime;
    while (!cfg_ack && $realtime - start < 2000.0) @(posedge cfg_clk);
    if (!cfg_ack) fail("no cfg_ack for the STATUS write");
    #(cfg_input_delay_ns + 1.1);
    cfg_rst_n = 1'b0;
    dma_queue.push_back({1'b1, 3'b100, 7'd0, random_data()});
    #(3.0 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    wait_cfg_running();
    repeat (60) begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        fail("a request taken before cfg reset was acknowledged again after it");
        break;
      end
    end
    #(cfg_input_delay_ns);
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    reg_expect_status(2'b10, "STATUS after a clear held across cfg reset");
    reg_write(REG_STATUS, 32'h2);

    // check that the core side ran on
    traffic_on = 1'b1;
    fork
      run_background_traffic();
    join_none
    wait_core_cycles(400);
    traffic_on = 1'b0;
    wait_idle(15000.0);
    check_registers_idle();
  endtask

  // stall the encoders for long stretches
  task automatic run_stalled_case(string name);
    int stalls;
    load_case(name);
    load_images();
    set_ready(100);
    ready_hold = ALL_LANES;
    queue_case_grants();
    wait_core_cycles(600);
    stalls = 0;
    while (!traffic_idle()) begin
      ready_hold = '0;
      wait_core_cycles(random_range(5, 40));
      ready_hold = ALL_LANES;
      wait_core_cycles(random_range(50, 300));
      stalls++;
      if (stalls > 40) break;
    end
    ready_hold = '0;
    wait_idle(15000.0);
    progress($sformatf("case %s done after %0d stalls", name, stalls));
    check_registers_idle();
  endtask

  task automatic run_r1_credits();
    run_stalled_case("r1_one_byte");
    run_stalled_case("r1_aligned16");
    run_stalled_case("r1_offset12");
  endtask

  // walk adjacent banks on two lanes
  task automatic run_r2_adjacent();
    load_case("r2_adjacent");
    load_images();
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) set_ready(100);
      else for (int lane = 0; lane < LANES; lane++) ready_percent[lane] = random_range(40, 90);
      progress($sformatf("pass %0d", pass));
      block_lane.delete();
      run_case_grants(15000.0);
      if (lane_of(case_grants[0]) != 0 || lane_of(case_grants[1]) != 1) begin
        fail("the two grants did not run on lanes 0 and 1");
      end
    end
    set_ready(100);
    check_registers_idle();
  endtask

  // sweep a core reset across register accesses
  task automatic run_r5_bridge();
    logic [31:0] value;
    logic [31:0] pattern;
    bit acknowledged;
    bit write;
    real offset;
    real latency;
    real c1;
    int steps;
    int resets_before;
    bit performed_before;
    bit performed_after;

    // measure the acknowledge delay without a reset
    reg_read(REG_ID, value);
    latency = cfg_ack_time - cfg_request_time;
    steps = int'((latency + 11.0) / 0.2);
    progress($sformatf("cfg_ack follows the request by %0.1f ns, sweeping the core reset from -1 ns to %0.1f ns",
                       latency, -1.0 + 0.2 * steps));

    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 1;
      for (int step = 0; step <= steps; step++) begin
        offset = -1.0 + 0.2 * step;
        if (step % 40 == 0) progress($sformatf("%s sweep, reset %0.1f ns after the request", write ? "write" : "read",
                                               offset));
        pattern = 32'hB000_0000 | (32'(kind) << 16) | 32'(step);
        reg_write(REG_SCRATCH, write ? ~pattern : pattern);
        cfg_align();
        resets_before = core_reset_count;

        // raise the request at the next cfg edge, pulse the core reset around it
        fork
          begin
            @(posedge cfg_clk);
            cfg_transfer(write, REG_SCRATCH, pattern, value, acknowledged);
          end
          begin
            #(cfg_period_ns + offset);
            core_rst_n = 1'b0;
            #3.0;
            core_rst_n = 1'b1;
          end
        join
        wait_core_running();
        wait_core_cycles(4);
        if (!acknowledged) fail($sformatf("access with core reset at %0.1f ns was not acknowledged", offset));
        if (core_reset_count != resets_before + 1) begin
          fail("bench: the core reset pulse did not reset the core domain once");
        end

        // The outcome is fixed when the reset began before the cfg half saw the request or after cfg_ack.
        c1 = cfg_request_time + cfg_period_ns;
        performed_before = core_reset_entry_time >= cfg_ack_time;
        performed_after = core_reset_entry_time <= c1;
        if (!write) begin
          if ((performed_before && value != pattern) || (performed_after && value != 0)
              || (value != pattern && value != 0)) begin
            fail($sformatf("read with core reset at %0.1f ns gave %08h (SCRATCH was %08h)", offset, value, pattern));
          end
          reg_expect(REG_ID, ID_VALUE, $sformatf("ID after core reset at %0.1f ns", offset));
        end else begin
          reg_read(REG_SCRATCH, value);
          if ((performed_before && value != 0) || (performed_after && value != pattern)
              || (value != pattern && value != 0)) begin
            fail($sformatf("write of %08h with core reset at %0.1f ns left SCRATCH at %08h", pattern, offset, value));
          end
        end
      end
    end
    expected_scratch = value;
    check_registers_idle();
  endtask

  task automatic run_s2_seventeen();
    run_stalled_case("s2_seventeen");
  endtask

  // STATUS.TRUNC of the B1 stepping
  localparam int SWEEP_TRIALS = 34;
  localparam real SWEEP_FIRST_LAG = -9.0;
  localparam real SWEEP_STEP = 0.3;
  localparam real SWEEP_TOLERANCE = 0.05;

  function automatic int entry_size(int index);
    logic [63:0] entry;
    entry = shadow_list[index];
    if (entry[40]) return 1 + int'(entry[30:16]);
    return (entry[30:16] < 15'd256 ? 2 : 3) + int'(entry[30:16]);
  endfunction

  // Find a short entry followed by one that cannot fit in a single spare byte.
  function automatic int find_overflow_pair(int start);
    for (int index = start; index < LIST_ENTRIES - 1; index++) begin
      if (entry_size(index) <= 200 && entry_size(index + 1) >= 2) return index;
    end
    fail($sformatf("bench: no list entry from %0d on suits a truncated grant", start));
    return 0;
  endfunction

  function automatic logic [127:0] overflow_descriptor(int user, int pointer);
    return make_descriptor(user, 15, entry_size(pointer) + 1, pointer, 2, 7);
  endfunction

  // Each trial offers a one-byte truncated grant to idle lanes and writes 1 to TRUNC from a cfg_clk edge
  // that lags the grant's accepting core_clk edge by 0.3 of a core_clk period more than in the last
  // trial. The cycle of the write is then never more than one later than in the last trial, so the
  // last trial that sees the truncation after the write has it in the cycle of the write.
  task automatic run_trunc_clear_sweep();
    logic [127:0] desc;
    logic [31:0] old_status;
    logic [31:0] new_status;
    bit acknowledged;
    real target_ns;
    real candidate;
    real cycles;
    real write_edge;
    real accept_edge;
    real lag_ns [SWEEP_TRIALS];
    bit earlier [SWEEP_TRIALS];
    longint accept_cycle;
    longint latency;
    longint first_latency;
    int pointer;
    int last_after;
    int changes;
    string outcomes;
    pointer = find_overflow_pair(100) + 1;
    reg_write(REG_CTRL, 32'(ALL_LANES));
    outcomes = "";
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      desc = make_descriptor(32'hF400 + trial, 15, 1, pointer, 1, 7);
      add_block(desc);
      reg_write(REG_STATUS, 32'h4);

      // find a cfg_clk edge that lags a core_clk edge by the trial's target
      target_ns = (SWEEP_FIRST_LAG + SWEEP_STEP * trial) * period_ns;
      write_edge = -1.0;
      accept_edge = -1.0;
      for (int n = 2; n < 400 && write_edge < 0.0; n++) begin
        candidate = cfg_edge_time + n * cfg_period_ns;
        cycles = (candidate - target_ns - core_edge_time) / period_ns;
        if (candidate - $realtime > 5.0 && cycles - $floor(cycles + 0.5) <= SWEEP_TOLERANCE
            && $floor(cycles + 0.5) - cycles <= SWEEP_TOLERANCE) begin
          write_edge = candidate;
          accept_edge = core_edge_time + $floor(cycles + 0.5) * period_ns;
        end
      end
      if (write_edge < 0.0) begin
        fail($sformatf("bench: no cfg_clk edge for sweep trial %0d", trial));
        break;
      end
      lag_ns[trial] = write_edge - accept_edge;

      // offer the grant and the write
      fork
        begin
          #(accept_edge - period_ns + core_input_delay_ns / 2.0 - $realtime);
          grant_queue.push_back(desc);
          #(period_ns);
          accept_cycle = core_cycle;
          if (grant_queue.size() != 0) fail($sformatf("bench: sweep grant %0d was not taken at its edge", trial));
        end
        begin
          #(write_edge - 1.0 - $realtime);
          @(posedge cfg_clk);
          trunc_clear_requested();
          cfg_transfer(1'b1, REG_STATUS, 32'h4, old_status, acknowledged);
          trunc_clear_acknowledged();
          if (cfg_request_time - write_edge > 0.001 || write_edge - cfg_request_time > 0.001) begin
            fail("bench: the sweep write missed its cfg_clk edge");
          end
        end
      join
      wait_idle(5000.0);
      reg_read(REG_STATUS, new_status);

      // The argument above needs the truncation at a fixed distance from the grant, so its block must be too.
      latency = last_eop_cycle - accept_cycle;
      if (trial == 0) first_latency = latency;
      else if (latency != first_latency) begin
        fail($sformatf("bench: sweep block %0d ended %0d cycles after its grant, block 0 after %0d", trial, latency,
                       first_latency));
      end

      // judge the trial
      if (!acknowledged) fail($sformatf("sweep write %0d was not acknowledged", trial));
      if ({old_status[31:3], old_status[1:0]} != '0 || {new_status[31:3], new_status[1:0]} != '0) begin
        fail($sformatf("sweep trial %0d: STATUS read %08h before the write and %08h after it", trial, old_status,
                       new_status));
      end
      if (!revision_b1) begin
        if (old_status[2] || new_status[2]) fail($sformatf("sweep trial %0d: TRUNC set in the base revision", trial));
      end else if (!old_status[2] && !new_status[2]) begin
        fail($sformatf("sweep trial %0d, write %0.3f ns after the grant: a truncation in or after its cycle was lost",
                       trial, lag_ns[trial]));
      end else if (old_status[2] && new_status[2]) begin
        fail($sformatf("sweep trial %0d: the write of 1 did not clear TRUNC", trial));
      end
      earlier[trial] = old_status[2];
      outcomes = {outcomes, old_status[2] ? "1" : "0"};
    end
    reg_write(REG_STATUS, 32'h4);
    progress($sformatf("TRUNC before each sweep write, writes %0.1f to %0.1f ns after their grants: %s", lag_ns[0],
                       lag_ns[SWEEP_TRIALS - 1], outcomes));

    // The truncation must move from after the write to before it once, within one core_clk period.
    if (revision_b1) begin
      changes = 0;
      last_after = -1;
      for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
        if (trial > 0 && earlier[trial] != earlier[trial - 1]) changes++;
        if (!earlier[trial]) last_after = trial;
      end
      if (changes != 1 || earlier[0] || !earlier[SWEEP_TRIALS - 1]) begin
        fail("the sweep did not move the truncation from after the clearing write to before it exactly once");
      end else if (lag_ns[last_after + 1] - lag_ns[last_after] >= period_ns) begin
        fail("bench: the sweep trials around the change lie a core_clk period or more apart");
      end else begin
        progress($sformatf("trial %0d (write %0.3f ns after the grant) truncates in the cycle of the write", last_after,
                           lag_ns[last_after]));
      end
    end
  endtask

  task automatic run_trunc_status();
    logic [127:0] desc;
    int pointer;
    longint start;
    load_case("small");
    load_images();
    set_ready(100);
    reg_expect(REG_STATUS, '0, "STATUS reset value");

    // end blocks without truncation
    progress("blocks with exact fit and padding");
    pointer = find_overflow_pair(0);
    desc = make_descriptor(32'hF3E0, 15, 40, 0, 0, 7);
    add_block(desc);
    grant_queue.push_back(desc);
    desc = make_descriptor(32'hF3E1, 15, entry_size(pointer), pointer, 1, 7);
    add_block(desc);
    grant_queue.push_back(desc);
    desc = make_descriptor(32'hF3E2, 15, entry_size(pointer) + 5, pointer, 1, 7);
    add_block(desc);
    grant_queue.push_back(desc);
    wait_idle(15000.0);
    reg_expect(REG_STATUS, '0, "STATUS after blocks without truncation");

    // set by a truncation on each lane, kept by writes of 0 and cleared by a write of 1
    for (int lane = 0; lane < LANES; lane++) begin
      progress($sformatf("truncation on lane %0d", lane));
      reg_write(REG_CTRL, 32'(1 << lane));
      desc = overflow_descriptor(32'hF200 + lane, find_overflow_pair(40 * lane));
      add_block(desc);
      expect_single_grant_lane(desc, lane, $sformatf("truncated grant for lane %0d", lane));
      reg_expect(REG_STATUS, revision_b1 ? 32'h4 : 32'h0, $sformatf("STATUS after a truncation on lane %0d", lane));
      reg_expect(REG_TRUNC + 8'(4 * lane), 32'(trunc_done[lane]), $sformatf("TRUNC_%0d", lane));
      reg_write(REG_STATUS, 32'h0);
      reg_expect(REG_STATUS, revision_b1 ? 32'h4 : 32'h0, "STATUS after a write of 0");
      reg_write(REG_STATUS, 32'hFFFF_FFFB);
      reg_expect(REG_STATUS, revision_b1 ? 32'h4 : 32'h0, "STATUS after writing 1 to every bit but TRUNC");
      reg_write(REG_STATUS, 32'h4);
      reg_expect(REG_STATUS, '0, "STATUS after a write of 1 to TRUNC");
    end
    reg_write(REG_CTRL, 32'(ALL_LANES));

    // clear TRUNC beside DESC_ERR
    progress("TRUNC beside DESC_ERR");
    grant_queue.push_back(make_descriptor(32'hF3F0, 15, 0, 0, 1, 7));
    desc = overflow_descriptor(32'hF3F1, pointer);
    add_block(desc);
    grant_queue.push_back(desc);
    wait_idle(15000.0);
    reg_expect(REG_STATUS, revision_b1 ? 32'h5 : 32'h1, "STATUS after an error descriptor and a truncation");
    reg_write(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS, 32'h1, "STATUS after clearing TRUNC alone");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, '0, "STATUS after clearing DESC_ERR");

    // offer truncated grants back to back to lane 0 alone
    reg_write(REG_CTRL, 32'h1);
    start = core_cycle;
    for (int i = 0; i < 32; i++) begin
      desc = make_descriptor(32'hF300 + i, 15, 1, pointer + 1, 1, 7);
      add_block(desc);
      grant_queue.push_back(desc);
    end
    wait_idle(15000.0);
    progress($sformatf("lane 0 alone ended 32 truncated one-beat blocks in %0d cycles", last_eop_cycle - start));
    reg_expect(REG_STATUS, revision_b1 ? 32'h4 : 32'h0, "STATUS after back-to-back truncations");

    // truncate in the cycle of the clearing write
    run_trunc_clear_sweep();
    check_registers_idle();
  endtask

  // start the run
  initial begin : main
    real cfg_phase;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    void'(random32());
    set_ready(100);
    clear_scoreboard();
    cfg_phase = random_range(1, 4999) * 0.001 + cfg_grid_offset_ns;
    $display("qmux_tb: run %s, revision %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.1f ns starting %0.3f ns late",
             test_name, revision, seed, period_ns, cfg_period_ns, cfg_phase);
    if (revision == "b1") revision_b1 = 1'b1;
    else if (revision != "base") fail($sformatf("unknown revision %s (base or b1)", revision));
    case (test_name)
      "workload": watchdog_ns = 20000.0;
      "r5_bridge": watchdog_ns = 100000.0;
      "trunc_status": watchdog_ns = 60000.0;
      default: watchdog_ns = 40000.0;
    endcase

    fork
      run_core_clock();
      run_cfg_clock(cfg_phase);
      drive_grants();
      drive_dma();
      drive_ready();
      run_register_agent();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        fail($sformatf("%0d grants and %0d DMA beats queued, %0d blocks awaited", grant_queue.size(), dma_queue.size(),
                       pending.size()));
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_open[lane]) fail($sformatf("lane %0d is at beat %0d of tag %06h", lane, lane_beat[lane],
                                              lane_tag[lane]));
        end
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "dma_traffic": run_dma_traffic();
      "truncation": run_truncation();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "r1_credits": run_r1_credits();
      "r2_adjacent": run_r2_adjacent();
      "r5_bridge": run_r5_bridge();
      "s2_seventeen": run_s2_seventeen();
      "trunc_status": run_trunc_status();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    check_enable_coverage();
    completed = 1'b1;
    $finish;
  end

  always @(posedge core_clk) begin
    if (errors >= MAX_ERRORS) begin
      $display("qmux_tb: stopping after %0d errors", errors);
      $finish;
    end
  end

endmodule
