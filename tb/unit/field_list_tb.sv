// List memory unit bench

module field_list_tb;

  parameter int LANES = 4;
  parameter int CYCLES = 20000;

  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic                         scan_en = 1'b0;
  logic                         dma_valid = 1'b0;
  logic [10:0]                  dma_addr = '0;
  logic [255:0]                 dma_data = '0;
  logic                         dma_ready;
  logic [7:0]                   claim;
  logic [7:0][7:0]              write_row;
  logic [7:0][127:0]            write_data;
  logic [1:0]                   list_write_valid;
  logic [1:0][7:0]              list_write_row;
  logic [1:0][63:0]             list_write_data;
  logic                         dma_error;
  logic [LANES-1:0]             req_valid = '0;
  logic [LANES-1:0][8:0]        req_entry = '0;
  logic [LANES-1:0]             req_slot = '0;
  logic [LANES-1:0]             req_grant;
  logic [LANES-1:0]             rsp_valid;
  logic [LANES-1:0]             rsp_slot;
  logic [LANES-1:0][63:0]       rsp_data;

  typedef struct {
    int           accepted;
    logic [10:0]  addr;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int          due;
    int          entry;
    logic        slot;
    logic [63:0] data;
  } read_t;

  logic [63:0]      shadow [512];
  beat_t            beats[$];
  // Size the queues for four lanes, because Verilator 5.046 put lane 0's reads in lane 2's
  // queue when LANES was overridden to 3.
  read_t            reads[4][$];
  int               last_lane[2];
  int               cycle = 0;
  int               errors = 0;
  int               responses = 0;
  int               writes_applied = 0;
  int               errors_flagged = 0;
  int               write_stalls = 0;
  int               rotations = 0;
  int               macros_checked = 0;
  bit               beat_taken = 1'b0;
  bit               list_busy = 1'b0;
  logic [LANES-1:0] granted = '0;
  event             check_memory;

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

  qmux_list #(
    .LANES (LANES)
  ) u_list (
    .clk              (clk),
    .rst              (rst),
    .list_write_valid (list_write_valid),
    .list_write_row   (list_write_row),
    .list_write_data  (list_write_data),
    .req_valid        (req_valid),
    .req_entry        (req_entry),
    .req_slot         (req_slot),
    .req_grant        (req_grant),
    .rsp_valid        (rsp_valid),
    .rsp_slot         (rsp_slot),
    .rsp_data         (rsp_data)
  );

  // compare the macro contents with the shadow copy
  for (genvar m = 0; m < 2; m++) begin : g_check
    initial begin
      forever begin
        @(check_memory);
        for (int r = 0; r < 256; r++) begin
          if (u_list.g_macro[m].u_sram.u_sram.mem[r] !== shadow[2 * r + m]) begin
            $display("ERROR macro %0d row %0d holds %h, expected entry %0d %h",
                     m, r, u_list.g_macro[m].u_sram.u_sram.mem[r], 2 * r + m, shadow[2 * r + m]);
            errors++;
          end
        end
        macros_checked++;
      end
    end
  end

  always #5 clk = ~clk;

  // offer a list beat, sometimes outside the list
  task automatic offer_list_beat(int j, bit bad);
    dma_valid = 1'b1;
    dma_addr = {1'b1, bad ? 3'($urandom_range(1, 7)) : 3'd0, 7'(j)};
    dma_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // follow list beats from acceptance to the macro writes
  task automatic track_beats();
    logic [1:0] expected_write;
    bit         expected_error;
    expected_write = '0;
    expected_error = 1'b0;
    if (rst) begin
      beats.delete();
      return;
    end
    foreach (beats[n]) begin
      int  j;
      bit  bad;
      j = int'(beats[n].addr[6:0]);
      bad = beats[n].addr[9:7] != 3'd0;
      for (int half = 0; half < 2; half++) begin
        if (beats[n].accepted + 2 + half == cycle) begin
          expected_error = bad && half == 0;
          if (!bad) begin
            expected_write = 2'b11;
            for (int m = 0; m < 2; m++) begin
              if (list_write_row[m] != 8'(2 * j + half)
                  || list_write_data[m] != beats[n].data[64 * (2 * half + m) +: 64]) begin
                $display("ERROR cycle %0d list beat j=%0d half %0d staged row %0d for macro %0d",
                         cycle, j, half, list_write_row[m], m);
                errors++;
              end
            end
          end
        end
        if (beats[n].accepted + 3 + half == cycle && !bad) begin
          shadow[4 * j + 2 * half] = beats[n].data[128 * half +: 64];
          shadow[4 * j + 2 * half + 1] = beats[n].data[128 * half + 64 +: 64];
          writes_applied++;
        end
      end
    end
    while (beats.size() > 0 && beats[0].accepted + 4 <= cycle) begin
      void'(beats.pop_front());
    end
    if (list_write_valid != expected_write) begin
      $display("ERROR cycle %0d list_write_valid %b, expected %b", cycle, list_write_valid, expected_write);
      errors++;
    end
    if (dma_error != expected_error) begin
      $display("ERROR cycle %0d dma_error %b, expected %b", cycle, dma_error, expected_error);
      errors++;
    end
    if (dma_error) begin
      errors_flagged++;
    end
  endtask

  // position of a lane in the rotation after the last winner
  function automatic int rotation(int macro, int lane);
    return (lane - last_lane[macro] - 1 + 2 * LANES) % LANES;
  endfunction

  // check responses, then check and take this cycle's grants
  task automatic track_reads();
    logic [LANES-1:0] expected_grant;
    expected_grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        reads[lane].delete();
        continue;
      end
      if (reads[lane].size() > 0 && reads[lane][0].due == cycle) begin
        if (!rsp_valid[lane] || rsp_slot[lane] != reads[lane][0].slot || rsp_data[lane] != reads[lane][0].data) begin
          $display("ERROR cycle %0d lane %0d entry %0d response %0b slot %0b data %h, expected slot %0b data %h",
                   cycle, lane, reads[lane][0].entry, rsp_valid[lane], rsp_slot[lane], rsp_data[lane],
                   reads[lane][0].slot, reads[lane][0].data);
          errors++;
        end
        responses++;
        void'(reads[lane].pop_front());
      end else if (rsp_valid[lane]) begin
        $display("ERROR cycle %0d lane %0d got a response that was not requested", cycle, lane);
        errors++;
      end
    end
    if (rst) begin
      last_lane[0] = LANES - 1;
      last_lane[1] = LANES - 1;
      return;
    end
    for (int m = 0; m < 2; m++) begin
      int winner;
      int contenders;
      winner = -1;
      contenders = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_valid[lane] && int'(req_entry[lane][0]) == m) begin
          contenders++;
          if (!list_write_valid[m] && (winner < 0 || rotation(m, lane) < rotation(m, winner))) begin
            winner = lane;
          end
        end
      end
      if (list_write_valid[m] && contenders > 0) begin
        write_stalls++;
      end
      if (winner >= 0) begin
        if (contenders > 1) begin
          rotations++;
        end
        expected_grant[winner] = 1'b1;
        last_lane[m] = winner;
      end
    end
    if (req_grant != expected_grant) begin
      $display("ERROR cycle %0d req_grant %b, expected %b", cycle, req_grant, expected_grant);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_grant[lane]) begin
        read_t read;
        read.due = cycle + 3;
        read.entry = int'(req_entry[lane]);
        read.slot = req_slot[lane];
        read.data = shadow[read.entry];
        reads[lane].push_back(read);
      end
    end
  endtask

  // sample at the end of the cycle, then advance
  task automatic end_cycle();
    #8;
    track_beats();
    track_reads();
    granted = req_grant;
    if (list_busy && dma_ready) begin
      $display("ERROR cycle %0d dma_ready high in the cycle after a list beat", cycle);
      errors++;
    end
    if (!list_busy && !rst && !dma_ready) begin
      $display("ERROR cycle %0d dma_ready low without cause", cycle);
      errors++;
    end
    if (rst && dma_ready) begin
      $display("ERROR cycle %0d dma_ready high during reset", cycle);
      errors++;
    end
    beat_taken = dma_valid && dma_ready;
    list_busy = beat_taken && dma_addr[10];
    if (beat_taken) begin
      beat_t beat;
      beat.accepted = cycle;
      beat.addr = dma_addr;
      beat.data = dma_data;
      beats.push_back(beat);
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
        req_valid[lane] = $urandom_range(0, 2) != 0;
        req_entry[lane] = 9'($urandom_range(0, 511));
        req_slot[lane] = 1'($urandom);
      end
    end
    if (beat_taken || !dma_valid) begin
      dma_valid = 1'b0;
      if ($urandom_range(0, 5) == 0) begin
        offer_list_beat($urandom_range(0, 127), $urandom_range(0, 3) == 0);
      end
    end
  endtask

  initial begin
    last_lane[0] = LANES - 1;
    last_lane[1] = LANES - 1;

    repeat (3) @(posedge clk);
    #1;

    // fill the list memory back to back, starting in the first cycle after reset
    $display("field_list_tb: filling the list memory");
    offer_list_beat(0, 1'b0);
    end_cycle();
    rst = 1'b0;
    for (int j = 0; j < 128; j++) begin
      offer_list_beat(j, 1'b0);
      end_cycle();
      while (!beat_taken) begin
        end_cycle();
      end
    end

    // send beats outside the list, which must write nothing
    $display("field_list_tb: list beats outside the list");
    for (int n = 0; n < 16; n++) begin
      offer_list_beat($urandom_range(0, 127), 1'b1);
      end_cycle();
      while (!beat_taken) begin
        end_cycle();
      end
    end
    dma_valid = 1'b0;
    repeat (5) end_cycle();
    -> check_memory;
    wait (macros_checked == 2);
    $display("field_list_tb: %0d halves written, %0d errors flagged, %0d mismatches",
             writes_applied, errors_flagged, errors);

    // read entries from every lane while DMA rewrites the list
    $display("field_list_tb: %0d cycles of reads and list writes", CYCLES);
    for (int n = 0; n < CYCLES; n++) begin
      if (n % 5000 == 2500) begin
        $display("field_list_tb: reset in mid-traffic at cycle %0d", cycle);
        rst = 1'b1;
      end
      if (n % 5000 == 2503) begin
        rst = 1'b0;
      end
      traffic_cycle();
      end_cycle();
    end

    req_valid = '0;
    dma_valid = 1'b0;
    repeat (6) end_cycle();
    macros_checked = 0;
    -> check_memory;
    wait (macros_checked == 2);

    $display("field_list_tb: %0d responses, %0d halves written, %0d errors flagged, %0d rotations, %0d write stalls",
             responses, writes_applied, errors_flagged, rotations, write_stalls);
    if (errors == 0 && responses > CYCLES && errors_flagged > 16 && rotations > 0 && write_stalls > 0) begin
      $display("PASS field_list_tb");
    end else begin
      $fatal(1, "FAIL field_list_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
