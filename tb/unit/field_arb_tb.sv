// Bank arbiter unit bench

module field_arb_tb;
  import qmux_pkg::*;

  parameter int LANES = 4;
  parameter int CYCLES = 20000;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic [LANES-1:0]            req_valid = '0;
  logic [LANES-1:0][2:0]       req_bank = '0;
  logic [LANES-1:0][7:0]       req_row = '0;
  logic [BANKS-1:0]            claim = '0;
  logic [LANES-1:0][LANES-1:0] rank_above;
  logic [LANES-1:0][LANES-1:0] rank_equal;
  logic [LANES-1:0]            grant;
  logic [BANKS-1:0]            issue_valid;
  logic [BANKS-1:0][1:0]       issue_lane;
  logic [BANKS-1:0][7:0]       issue_row;

  int priority_of[LANES];
  int last_lane[BANKS];
  int errors = 0;
  int priority_wins = 0;
  int rotation_wins = 0;
  int claim_blocks = 0;

  qmux_arb #(
    .LANES (LANES)
  ) dut (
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

  always #5 clk = ~clk;

  // derive rank bits from lane priorities
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        rank_above[i][j] = priority_of[i] > priority_of[j];
        rank_equal[i][j] = priority_of[i] == priority_of[j];
      end
    end
  end

  // position of a lane in the rotation after the last winner
  function automatic int rotation(int bank, int lane);
    return (lane - last_lane[bank] - 1 + 2 * LANES) % LANES;
  endfunction

  // compare one cycle against the reference and advance it
  task automatic check_cycle();
    logic [LANES-1:0] expected_grant;
    expected_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      int winner;
      int contenders;
      winner = -1;
      contenders = 0;
      for (int i = 0; i < LANES; i++) begin
        if (req_valid[i] && req_bank[i] == 3'(b)) begin
          contenders++;
          if (claim[b]) begin
            continue;
          end
          if (winner < 0
              || priority_of[i] > priority_of[winner]
              || (priority_of[i] == priority_of[winner] && rotation(b, i) < rotation(b, winner))) begin
            winner = i;
          end
        end
      end
      if (claim[b] && contenders > 0) begin
        claim_blocks++;
      end
      if (winner >= 0 && contenders > 1) begin
        bit tied;
        tied = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          if (i != winner && req_valid[i] && req_bank[i] == 3'(b) && priority_of[i] == priority_of[winner]) begin
            tied = 1'b1;
          end
        end
        if (tied) begin
          rotation_wins++;
        end else begin
          priority_wins++;
        end
      end
      if (issue_valid[b] != (winner >= 0)) begin
        $display("ERROR bank %0d issue_valid %0b, expected winner %0d", b, issue_valid[b], winner);
        errors++;
      end
      if (winner >= 0) begin
        expected_grant[winner] = 1'b1;
        if (issue_lane[b] != 2'(winner) || issue_row[b] != req_row[winner]) begin
          $display("ERROR bank %0d issued lane %0d row %0d, expected lane %0d row %0d",
                   b, issue_lane[b], issue_row[b], winner, req_row[winner]);
          errors++;
        end
        last_lane[b] = winner;
      end
    end
    if (grant != expected_grant) begin
      $display("ERROR grant %b, expected %b", grant, expected_grant);
      errors++;
    end
  endtask

  // hold inputs for one cycle and check them before the edge
  task automatic step();
    #4;
    check_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      last_lane[b] = LANES - 1;
    end
    for (int i = 0; i < LANES; i++) begin
      priority_of[i] = 0;
    end

    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // rotate four equal lanes on one bank
    $display("field_arb_tb: round robin among equal lanes");
    for (int n = 0; n < 3 * LANES; n++) begin
      req_valid = '1;
      for (int i = 0; i < LANES; i++) begin
        req_bank[i] = 3'd5;
        req_row[i] = 8'(16 * i + n);
      end
      #4;
      if (grant != LANES'(1) << (n % LANES)) begin
        $display("ERROR rotation step %0d granted %b", n, grant);
        errors++;
      end
      check_cycle();
      @(posedge clk);
      #1;
    end

    // let a higher lane win every cycle
    $display("field_arb_tb: priority over rotation");
    priority_of[LANES - 2] = 5;
    for (int n = 0; n < 6; n++) begin
      #4;
      if (grant != LANES'(1) << (LANES - 2)) begin
        $display("ERROR priority step %0d granted %b", n, grant);
        errors++;
      end
      check_cycle();
      @(posedge clk);
      #1;
    end

    // hold a claimed bank back
    $display("field_arb_tb: DMA claim");
    claim[5] = 1'b1;
    #4;
    if (grant != '0 || issue_valid != '0) begin
      $display("ERROR claimed bank granted %b", grant);
      errors++;
    end
    check_cycle();
    @(posedge clk);
    #1;
    claim = '0;

    // compare random traffic with the reference
    $display("field_arb_tb: %0d random cycles", CYCLES);
    for (int n = 0; n < CYCLES; n++) begin
      if (n % 64 == 0) begin
        for (int i = 0; i < LANES; i++) begin
          priority_of[i] = $urandom_range(0, 2);
        end
      end
      for (int i = 0; i < LANES; i++) begin
        req_valid[i] = $urandom_range(0, 3) != 0;
        req_bank[i] = 3'($urandom_range(0, 3));
        req_row[i] = 8'($urandom);
      end
      for (int b = 0; b < BANKS; b++) begin
        claim[b] = $urandom_range(0, 9) == 0;
      end
      step();

      // restart the rotation in mid-traffic
      if (n % 5000 == 2500) begin
        $display("field_arb_tb: reset in mid-traffic");
        rst = 1'b1;
        @(posedge clk);
        #1;
        rst = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          last_lane[b] = LANES - 1;
        end
      end
    end

    $display("field_arb_tb: %0d priority wins, %0d rotation wins, %0d claim blocks",
             priority_wins, rotation_wins, claim_blocks);
    if (errors == 0 && priority_wins > 0 && rotation_wins > 0 && claim_blocks > 0) begin
      $display("PASS field_arb_tb");
    end else begin
      $fatal(1, "FAIL field_arb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
