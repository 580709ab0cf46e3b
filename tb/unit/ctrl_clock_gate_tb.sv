// Clock gate unit bench

module ctrl_clock_gate_tb;

  localparam int PERIOD = 943;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic reset = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  qmux_clock_gate dut (
    .clk(clk),
    .enable(enable),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  int errors = 0;
  int pulses = 0;
  int blocked = 0;
  time last_clock_edge = 0;
  logic open_before_edge = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "ctrl_clock_gate: too many errors");
    end
  endtask

  always begin
    #(PERIOD / 2);
    open_before_edge = enable | reset | test_enable;
    clk = 1'b1;
    last_clock_edge = $time;
    #(PERIOD - PERIOD / 2);
    clk = 1'b0;
    last_clock_edge = $time;
  end

  // gated clock moves only with the clock
  always @(gated_clk) begin
    if ($time != last_clock_edge) begin
      fail("gated_clk changed away from a clock edge");
    end
  end

  // a pulse follows the enable held before the rising edge
  always @(posedge clk) begin
    #1;
    if (gated_clk !== open_before_edge) begin
      fail($sformatf("gated_clk %b, enable before the edge %b", gated_clk, open_before_edge));
    end
    if (gated_clk) begin
      pulses++;
    end else begin
      blocked++;
    end
  end

  initial begin
    $display("ctrl_clock_gate: clock %0d ps", PERIOD);
    for (int step = 0; step < 20000; step++) begin
      #($urandom_range(1, 2 * PERIOD));
      if ($time % time'(PERIOD) == 0 || $time % time'(PERIOD) == time'(PERIOD / 2)) begin
        #1;
      end
      case ($urandom_range(0, 2))
        0: enable = ~enable;
        1: reset = $urandom_range(0, 7) == 0;
        default: test_enable = $urandom_range(0, 7) == 0;
      endcase
    end
    $display("ctrl_clock_gate: %0d pulses passed, %0d blocked", pulses, blocked);
    if (pulses == 0 || blocked == 0) begin
      fail("gate never opened or never closed");
    end
    if (errors != 0) begin
      $fatal(1, "ctrl_clock_gate: FAIL, %0d errors", errors);
    end
    $display("ctrl_clock_gate: PASS");
    $finish;
  end

endmodule
