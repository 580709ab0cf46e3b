// Bank field unit bench

module field_bank_tb;
  import qmux_pkg::*;

  parameter int LANES = 4;
  parameter int CYCLES = 20000;

  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic                         scan_en = 1'b0;
  logic                         dma_valid = 1'b0;
  logic [10:0]                  dma_addr = '0;
  logic [255:0]                 dma_data = '0;
  logic                         dma_ready;
  logic [BANKS-1:0]             claim;
  logic [BANKS-1:0][7:0]        write_row;
  logic [BANKS-1:0][127:0]      write_data;
  logic [1:0]                   list_write_valid;
  logic [1:0][7:0]              list_write_row;
  logic [1:0][63:0]             list_write_data;
  logic                         dma_error;
  logic [LANES-1:0]             req_valid = '0;
  logic [LANES-1:0][2:0]        req_bank = '0;
  logic [LANES-1:0][7:0]        req_row = '0;
  logic [LANES-1:0][LANES-1:0]  rank_above;
  logic [LANES-1:0][LANES-1:0]  rank_equal;
  logic [LANES-1:0]             grant;
  logic [BANKS-1:0]             issue_valid;
  logic [BANKS-1:0][1:0]        issue_lane;
  logic [BANKS-1:0][7:0]        issue_row;
  logic [BANKS-1:0]             read_valid;
  logic [BANKS-1:0][1:0]        read_lane;
  logic [BANKS-1:0][127:0]      read_data;
  logic [LANES-1:0]             word_valid;
  logic [LANES-1:0][127:0]      word_data;

  typedef struct {
    int           accepted;
    logic [9:0]   k;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int           due;
    int           word;
    logic [127:0] data;
  } read_t;

  logic [127:0] shadow [2048];
  beat_t        beats[$];
  // Size the queues for four lanes, because Verilator 5.046 put lane 0's reads in lane 2's
  // queue when LANES was overridden to 3.
  read_t        reads[4][$];
  int           priority_of[LANES];
  int           next_word[LANES];
  int           cycle = 0;
  int           errors = 0;
  int           words_checked = 0;
  int           writes_applied = 0;
  int           claim_stalls = 0;
  int           banks_checked = 0;
  bit           sequential = 1'b0;
  bit           beat_taken = 1'b0;
  int           hammer_word = -1;
  logic [LANES-1:0] granted = '0;
  event         check_memory;

  qmux_dma u_dma (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (rst),
    .scan_en          (scan_en),
    .dma_valid        (dma_valid),
    .dma_addr         (dma_addr),
    .dma_data         (dma_data),
    .dma_ready        (dma_ready),
    .claim            (claim),
    .write_row        (write_row),
    .write_data       (write_data),
    .list_write_valid (list_write_valid),
    .list_write_row   (list_write_row),
    .list_write_data  (list_write_data),
    .dma_error        (dma_error)
  );

  qmux_arb #(
    .LANES (LANES)
  ) u_arb (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .req_row     (req_row),
    .claim       (claim),
    .rank_above  (rank_above),
    .rank_equal  (rank_equal),
    .grant       (grant),
    .issue_valid (issue_valid),
    .issue_lane  (issue_lane),
    .issue_row   (issue_row)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qmux_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .issue_valid (issue_valid[b]),
      .issue_lane  (issue_lane[b]),
      .issue_row   (issue_row[b]),
      .write_valid (claim[b]),
      .write_row   (write_row[b]),
      .write_data  (write_data[b]),
      .read_valid  (read_valid[b]),
      .read_lane   (read_lane[b]),
      .read_data   (read_data[b])
    );

    // compare the macro contents with the shadow copy
    initial begin
      forever begin
        @(check_memory);
        for (int r = 0; r < ROWS; r++) begin
          if (u_bank.u_sram.u_sram.mem[r] !== shadow[r * BANKS + b]) begin
            $display("ERROR bank %0d row %0d holds %h, expected word %0d %h",
                     b, r, u_bank.u_sram.u_sram.mem[r], r * BANKS + b, shadow[r * BANKS + b]);
            errors++;
          end
        end
        banks_checked++;
      end
    end
  end

  qmux_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_lane  (read_lane),
    .read_data  (read_data),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  always #5 clk = ~clk;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        rank_above[i][j] = priority_of[i] > priority_of[j];
        rank_equal[i][j] = priority_of[i] == priority_of[j];
      end
    end
  end

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // offer a PDU beat for word pair k
  task automatic offer_beat(int k);
    dma_valid = 1'b1;
    dma_addr = {1'b0, 10'(k)};
    dma_data = {random_word(), random_word()};
  endtask

  // pick the next request of a lane
  task automatic next_request(int lane);
    int word;
    req_valid[lane] = $urandom_range(0, 3) != 0;
    if (hammer_word >= 0) begin
      req_valid[lane] = lane < 2;
      word = hammer_word + lane;
    end else if (sequential) begin
      word = next_word[lane];
    end else begin
      word = $urandom_range(0, 2047);
    end
    req_bank[lane] = 3'(word % BANKS);
    req_row[lane] = 8'(word / BANKS);
  endtask

  // follow beats from acceptance to the macro write
  task automatic track_beats();
    logic [BANKS-1:0] expected_claim;
    expected_claim = '0;
    if (rst) begin
      beats.delete();
      return;
    end
    foreach (beats[n]) begin
      int pair;
      pair = int'(beats[n].k) % 4;
      if (beats[n].accepted + 2 == cycle) begin
        expected_claim[2 * pair] = 1'b1;
        expected_claim[2 * pair + 1] = 1'b1;
        if (write_row[2 * pair] != beats[n].k[9:2]
            || write_row[2 * pair + 1] != beats[n].k[9:2]
            || write_data[2 * pair] != beats[n].data[127:0]
            || write_data[2 * pair + 1] != beats[n].data[255:128]) begin
          $display("ERROR cycle %0d beat k=%0d staged with row %0d", cycle, beats[n].k, write_row[2 * pair]);
          errors++;
        end
      end
      if (beats[n].accepted + 3 == cycle) begin
        shadow[2 * int'(beats[n].k)] = beats[n].data[127:0];
        shadow[2 * int'(beats[n].k) + 1] = beats[n].data[255:128];
        writes_applied++;
      end
    end
    while (beats.size() > 0 && beats[0].accepted + 3 <= cycle) begin
      void'(beats.pop_front());
    end
    if (claim != expected_claim) begin
      $display("ERROR cycle %0d claim %b, expected %b", cycle, claim, expected_claim);
      errors++;
    end
  endtask

  // check crossbar words, then take this cycle's grants
  task automatic track_reads();
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        reads[lane].delete();
        continue;
      end
      if (reads[lane].size() > 0 && reads[lane][0].due == cycle) begin
        if (!word_valid[lane]) begin
          $display("ERROR cycle %0d lane %0d missed word %0d", cycle, lane, reads[lane][0].word);
          errors++;
        end else if (word_data[lane] != reads[lane][0].data) begin
          $display("ERROR cycle %0d lane %0d word %0d read %h, expected %h",
                   cycle, lane, reads[lane][0].word, word_data[lane], reads[lane][0].data);
          errors++;
        end
        words_checked++;
        void'(reads[lane].pop_front());
      end else if (word_valid[lane]) begin
        $display("ERROR cycle %0d lane %0d got a word that was not requested", cycle, lane);
        errors++;
      end
      if (req_valid[lane] && claim[req_bank[lane]]) begin
        claim_stalls++;
      end
      if (grant[lane]) begin
        read_t read;
        read.due = cycle + 4;
        read.word = int'(req_row[lane]) * BANKS + int'(req_bank[lane]);
        read.data = shadow[read.word];
        reads[lane].push_back(read);
      end
    end
  endtask

  // sample at the end of the cycle, then advance
  task automatic end_cycle();
    #8;
    track_beats();
    track_reads();
    granted = grant;
    beat_taken = dma_valid && dma_ready;
    if (beat_taken) begin
      beat_t beat;
      beat.accepted = cycle;
      beat.k = dma_addr[9:0];
      beat.data = dma_data;
      beats.push_back(beat);
    end
    if (rst && dma_ready) begin
      $display("ERROR cycle %0d dma_ready high during reset", cycle);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        next_word[lane] = (next_word[lane] + 1) % 2048;
      end
    end
    @(posedge clk);
    cycle++;
    #1;
  endtask

  // drive one cycle of random traffic
  task automatic traffic_cycle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        req_valid[lane] = 1'b0;
      end else if (granted[lane] || !req_valid[lane]) begin
        next_request(lane);
      end
    end
    if (beat_taken || !dma_valid) begin
      dma_valid = 1'b0;
      if ($urandom_range(0, 7) == 0) begin
        offer_beat($urandom_range(0, 1023));
      end
    end
  endtask

  initial begin
    for (int i = 0; i < LANES; i++) begin
      priority_of[i] = 0;
      next_word[i] = 0;
    end

    repeat (3) @(posedge clk);
    #1;

    // check that reset holds the port back, then accept in its first free cycle
    $display("field_bank_tb: DMA port across reset");
    offer_beat(0);
    end_cycle();
    rst = 1'b0;
    #1;
    if (!dma_ready) begin
      $display("ERROR dma_ready low in the first cycle after reset");
      errors++;
    end

    // fill the buffer through the DMA port
    $display("field_bank_tb: filling the buffer");
    for (int k = 0; k < 1024; k++) begin
      offer_beat(k);
      end_cycle();
    end
    dma_valid = 1'b0;
    repeat (4) end_cycle();
    -> check_memory;
    wait (banks_checked == BANKS);
    $display("field_bank_tb: %0d writes landed, %0d errors", writes_applied, errors);

    // walk lanes through consecutive words with gaps
    $display("field_bank_tb: lanes walking adjacent banks");
    sequential = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      next_word[i] = 8 * i + 1;
    end
    for (int n = 0; n < CYCLES / 4; n++) begin
      traffic_cycle();
      end_cycle();
    end

    // read both words of a pair every cycle while DMA rewrites them
    $display("field_bank_tb: reads around DMA writes to the same words");
    for (int n = 0; n < 64; n++) begin
      int k;
      k = $urandom_range(0, 1023);
      hammer_word = 2 * k;
      for (int c = 0; c < 8; c++) begin
        traffic_cycle();
        dma_valid = c == 2;
        dma_addr = {1'b0, 10'(k)};
        dma_data = {random_word(), random_word()};
        end_cycle();
      end
    end
    hammer_word = -1;

    // random reads and writes with changing priorities
    $display("field_bank_tb: random reads and DMA writes");
    sequential = 1'b0;
    for (int n = 0; n < CYCLES; n++) begin
      if (n % 100 == 0) begin
        for (int i = 0; i < LANES; i++) begin
          priority_of[i] = $urandom_range(0, 1);
        end
      end
      if (n % 5000 == 2500) begin
        $display("field_bank_tb: reset in mid-traffic at cycle %0d", cycle);
        rst = 1'b1;
      end
      if (n % 5000 == 2503) begin
        rst = 1'b0;
      end
      traffic_cycle();
      end_cycle();
    end

    // drain and compare the whole buffer
    req_valid = '0;
    dma_valid = 1'b0;
    repeat (6) end_cycle();
    banks_checked = 0;
    -> check_memory;
    wait (banks_checked == BANKS);

    $display("field_bank_tb: %0d words checked, %0d writes landed, %0d claim stalls",
             words_checked, writes_applied, claim_stalls);
    if (errors == 0 && words_checked > CYCLES && claim_stalls > 0) begin
      $display("PASS field_bank_tb");
    end else begin
      $fatal(1, "FAIL field_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
