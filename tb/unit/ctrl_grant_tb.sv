// Grant intake unit bench

module ctrl_grant_tb #(
  parameter int LANES = 4
);
  import qmux_pkg::*;

  localparam int CYCLES = 200000;
  localparam int PERIOD = 943;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        grant_valid = 1'b0;
  logic [127:0]                grant_desc = '0;
  logic                        grant_ready;
  logic [LANES-1:0]            lane_enable = '1;
  logic [LANES-1:0]            lane_free = '1;
  logic [LANES-1:0]            dispatch;
  logic [17:0]                 dispatch_tbs;
  logic [8:0]                  dispatch_pointer;
  logic [8:0]                  dispatch_length;
  logic [22:0]                 dispatch_tag;
  logic [LANES-1:0][LANES-1:0] rank_above;
  logic [LANES-1:0][LANES-1:0] rank_equal;
  logic                        desc_error;
  logic                        grant_accepted;

  qmux_grant #(.LANES(LANES)) dut (
    .clk(clk),
    .rst(rst),
    .port_rst(rst),
    .grant_valid(grant_valid),
    .grant_desc(grant_desc),
    .grant_ready(grant_ready),
    .lane_enable(lane_enable),
    .lane_free(lane_free),
    .dispatch(dispatch),
    .dispatch_tbs(dispatch_tbs),
    .dispatch_pointer(dispatch_pointer),
    .dispatch_length(dispatch_length),
    .dispatch_tag(dispatch_tag),
    .rank_above(rank_above),
    .rank_equal(rank_equal),
    .desc_error(desc_error),
    .grant_accepted(grant_accepted)
  );

  always begin
    #(PERIOD / 2);
    clk = ~clk;
    #(PERIOD - PERIOD / 2);
    clk = ~clk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "ctrl_grant: too many errors");
    end
  endtask

  // descriptor with fields biased towards the check boundaries
  function automatic logic [127:0] random_descriptor();
    logic [127:0] desc;
    logic [17:0] tbs;
    logic [8:0] pointer;
    logic [8:0] length;

    desc = {$urandom, $urandom, $urandom, $urandom};
    tbs = ($urandom_range(0, 15) == 0) ? 18'd0 : 18'($urandom_range(1, 262143));
    pointer = 9'($urandom);
    case ($urandom_range(0, 3))
      0: length = 9'(512 - int'(pointer));
      1: length = 9'(513 - int'(pointer));
      2: length = 9'($urandom_range(0, 511 - int'(pointer)));
      default: length = 9'($urandom);
    endcase
    desc[DESC_TBS_LSB +: 18] = tbs;
    desc[DESC_POINTER_LSB +: 9] = pointer;
    desc[DESC_LENGTH_LSB +: 9] = length;
    return desc;
  endfunction

  function automatic bit descriptor_bad(input logic [127:0] desc);
    return desc[DESC_TBS_LSB +: 18] == 0
      || int'(desc[DESC_POINTER_LSB +: 9]) + int'(desc[DESC_LENGTH_LSB +: 9]) > 512;
  endfunction

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        return LANES'(1) << lane;
      end
    end
    return '0;
  endfunction

  // reference state
  logic [127:0]          held_desc;
  bit                    held = 1'b0;
  logic [LANES-1:0]      expected_dispatch = '0;
  bit                    expected_error = 1'b0;
  bit                    expected_accepted = 1'b0;
  logic [127:0]          expected_desc;
  logic [LANES-1:0][2:0] priority_model = '0;
  int                    busy_cycles[LANES];
  logic [LANES-1:0]      previous_enable = '1;
  logic [LANES-1:0]      dispatch_taken = '0;
  logic [LANES-1:0]      previous_open = '0;
  int                    accepted = 0;
  int                    dispatched = 0;
  int                    rejected = 0;
  int                    ready_cycles = 0;
  int                    full_cycles = 0;
  int                    lane_dispatches[LANES];
  int                    reset_cycles = 0;

  // Check the registered outputs of a cycle against the reference.
  task automatic check_outputs();

    if (dispatch !== expected_dispatch) begin
      fail($sformatf("dispatch %b, expected %b", dispatch, expected_dispatch));
    end
    if (desc_error !== expected_error) begin
      fail($sformatf("desc_error %b, expected %b", desc_error, expected_error));
    end
    if (grant_accepted !== expected_accepted) begin
      fail($sformatf("grant_accepted %b, expected %b", grant_accepted, expected_accepted));
    end

    if (dispatch != 0) begin
      if (dispatch_tbs !== expected_desc[DESC_TBS_LSB +: 18]
          || dispatch_pointer !== expected_desc[DESC_POINTER_LSB +: 9]
          || dispatch_length !== expected_desc[DESC_LENGTH_LSB +: 9]
          || dispatch_tag !== {expected_desc[DESC_PRIORITY_LSB +: 3], expected_desc[DESC_HARQ_LSB +: 4], expected_desc[DESC_USER_LSB +: 16]}) begin
        fail("dispatch fields differ from the accepted descriptor");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dispatch[lane]) begin
          priority_model[lane] = expected_desc[DESC_PRIORITY_LSB +: 3];
        end
      end
    end

    for (int row = 0; row < LANES; row++) begin
      for (int column = 0; column < LANES; column++) begin
        if (rank_above[row][column] !== (priority_model[row] > priority_model[column])) begin
          fail($sformatf("rank_above[%0d][%0d] is %b", row, column, rank_above[row][column]));
        end
        if (rank_equal[row][column] !== (priority_model[row] == priority_model[column])) begin
          fail($sformatf("rank_equal[%0d][%0d] is %b", row, column, rank_equal[row][column]));
        end
      end
    end
  endtask

  // Check grant_ready against the inputs of the same cycle. An enable
  // changed in this cycle reaches ready one cycle later.
  task automatic check_ready();
    logic [LANES-1:0] open;

    // ready only with a free, enabled lane that is not promised
    open = (lane_enable | previous_enable) & lane_free & ~dispatch;
    if (grant_ready && (rst || held || open == 0)) begin
      fail("grant_ready high without a lane for the descriptor");
    end

    // ready once a lane has stayed open with nothing held
    if (!rst && !held && !grant_ready && (previous_open & lane_enable & lane_free & ~dispatch) != 0) begin
      fail("grant_ready low although a lane stayed open");
    end
  endtask

  initial begin
    logic [LANES-1:0] available;
    bit accept;
    int reset_left;

    accept = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      busy_cycles[lane] = 0;
      lane_dispatches[lane] = 0;
    end

    $display("ctrl_grant: LANES %0d, %0d cycles", LANES, CYCLES);
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    reset_left = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;

      check_outputs();

      // walkers take the dispatch of the last cycle at this edge
      for (int lane = 0; lane < LANES; lane++) begin
        if (rst) begin
          busy_cycles[lane] = 0;
        end else if (dispatch_taken[lane]) begin
          busy_cycles[lane] = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : $urandom_range(10, 120);
          lane_dispatches[lane]++;
        end else if (busy_cycles[lane] > 0) begin
          busy_cycles[lane]--;
        end
        lane_free[lane] = busy_cycles[lane] == 0;
      end

      dispatch_taken = dispatch;

      // disturb with resets and enable changes
      if (reset_left > 0) begin
        reset_left--;
        rst = reset_left > 0;
      end else if ($urandom_range(0, 4999) == 0) begin
        reset_left = $urandom_range(1, 5);
        rst = 1'b1;
      end
      if ($urandom_range(0, 299) == 0) begin
        lane_enable = LANES'($urandom);
      end else if ($urandom_range(0, 99) == 0) begin
        lane_enable = '1;
      end

      // offer descriptors in bursts
      if (!grant_valid || accept) begin
        grant_valid = $urandom_range(0, 3) != 0;
        grant_desc = random_descriptor();
      end
      #1;

      check_ready();
      previous_enable = lane_enable;
      previous_open = lane_enable & lane_free & ~dispatch;

      if (rst) begin
        reset_cycles++;
      end
      if (grant_ready) begin
        ready_cycles++;
      end
      if ((lane_enable & lane_free) == 0) begin
        full_cycles++;
      end

      // predict the next cycle
      accept = grant_valid && grant_ready;
      available = lane_enable & lane_free & ~dispatch;
      expected_dispatch = '0;
      expected_error = 1'b0;
      expected_accepted = accept && !rst;
      if (held && !rst) begin
        if (descriptor_bad(held_desc)) begin
          expected_error = 1'b1;
          rejected++;
          held = 1'b0;
        end else if (available != 0) begin
          expected_dispatch = lowest(available);
          expected_desc = held_desc;
          dispatched++;
          held = 1'b0;
        end
      end
      if (rst) begin
        held = 1'b0;
        priority_model = '0;
      end
      if (accept) begin
        if (held) begin
          fail("descriptor accepted while one is held");
        end
        held = 1'b1;
        held_desc = grant_desc;
        accepted++;
      end

      if (cycle % 50000 == 49999) begin
        $display("ctrl_grant: cycle %0d, %0d accepted, %0d dispatched, %0d rejected, %0d errors",
                 cycle + 1, accepted, dispatched, rejected, errors);
      end
    end

    $display("ctrl_grant: ready in %0d cycles, no lane free in %0d, reset in %0d", ready_cycles, full_cycles, reset_cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("ctrl_grant: lane %0d took %0d descriptors", lane, lane_dispatches[lane]);
      if (lane_dispatches[lane] == 0) begin
        fail($sformatf("lane %0d never dispatched", lane));
      end
    end
    if (rejected == 0 || full_cycles == 0 || reset_cycles == 0) begin
      fail("a case was not reached");
    end

    if (errors != 0) begin
      $fatal(1, "ctrl_grant: FAIL, %0d errors", errors);
    end
    $display("ctrl_grant: PASS");
    $finish;
  end

endmodule
