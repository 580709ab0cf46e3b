// Reset synchronizer unit bench

module ctrl_reset_tb;

  localparam int PORTS = 5;

  int core_period = 943;
  int cfg_period = 5000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst;
  logic [PORTS-1:0] port_rst;
  logic bridge_core_rst;
  logic bridge_core_ready;
  logic bridge_cfg_rst;

  qmux_reset_sync #(
    .PORTS(PORTS)
  ) dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .core_rst(core_rst),
    .port_rst(port_rst),
    .bridge_core_request(1'b0),
    .bridge_core_rst(bridge_core_rst),
    .bridge_core_ready(bridge_core_ready),
    .bridge_cfg_rst(bridge_cfg_rst)
  );

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    void'($value$plusargs("cfg_period=%d", cfg_period));
    #(cfg_period / 3);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2);
      cfg_clk = 1'b0;
      #(cfg_period - cfg_period / 2);
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "ctrl_reset: too many errors");
    end
  endtask

  // Model the pins two or three edges late. A pin never moves on an edge, so
  // the edge after a change is exactly defined. With the random synchronizer
  // model (+jitter) one edge later is accepted as well.
  logic [3:0] core_pin_delay = 4'b0000;
  logic [2:0] cfg_pin_delay = 3'b000;
  bit         jitter = 1'b0;
  int         core_edges = 0;
  int         cfg_edges = 0;

  initial begin
    jitter = $test$plusargs("jitter");
  end

  // core reset follows its pin at the third edge
  always @(posedge core_clk) begin
    core_pin_delay = {core_pin_delay[2:0], core_rst_n};
    core_edges++;
    #1;
    if (core_edges > 4 && (!jitter || core_pin_delay[2] == core_pin_delay[3]) && core_rst !== !core_pin_delay[2]) begin
      fail("core_rst not following core_rst_n at the third edge");
    end
    if (core_edges > 3 && port_rst !== {PORTS{core_rst}}) begin
      fail($sformatf("port_rst %b differs from core_rst %b", port_rst, core_rst));
    end
  end

  // cfg reset reaches the cfg half at the second edge
  logic cfg_reset_expected = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_pin_delay = {cfg_pin_delay[1:0], cfg_rst_n};
    cfg_edges++;
    #1;
    if (cfg_edges > 3 && !cfg_pin_delay[1] && (!jitter || !cfg_pin_delay[2]) && bridge_cfg_rst !== 1'b1) begin
      fail("bridge_cfg_rst not asserted at the second cfg edge");
    end
    if (!cfg_pin_delay[1] && (!jitter || !cfg_pin_delay[2])) begin
      cfg_reset_expected = 1'b1;
    end
  end

  always @(posedge bridge_cfg_rst) begin
    if (cfg_pin_delay[1] && cfg_pin_delay[2]) begin
      fail("bridge_cfg_rst asserted before the second cfg edge");
    end
  end

  // the core half resets inside the cfg half's reset, with no gap
  int core_half_resets = 0;

  always @(posedge bridge_core_rst) begin
    core_half_resets++;
    if (!bridge_cfg_rst) begin
      fail("core half entered reset before the cfg half");
    end
  end

  always @(negedge bridge_cfg_rst) begin
    if (bridge_core_rst) begin
      fail("cfg half left reset before the core half");
    end
  end

  // pulse one pin away from the edges of both clocks
  task automatic pulse(input bit core_pin, input int length);
    #($urandom_range(1, 3 * cfg_period));
    while ($time % time'(core_period) == 0 || $time % time'(cfg_period) == time'(cfg_period / 3)) begin
      #1;
    end
    if (core_pin) begin
      core_rst_n = 1'b0;
    end else begin
      cfg_rst_n = 1'b0;
    end
    #(length);
    while ($time % time'(core_period) == 0 || $time % time'(cfg_period) == time'(cfg_period / 3)) begin
      #1;
    end
    if (core_pin) begin
      core_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
    end
  endtask

  initial begin
    int caught;

    $display("ctrl_reset: core_clk %0d ps, cfg_clk %0d ps", core_period, cfg_period);
    #(10 * cfg_period + 7);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(10 * cfg_period + 10 * core_period);
    if (core_rst !== 1'b0 || port_rst !== '0 || bridge_core_rst !== 1'b0 || bridge_cfg_rst !== 1'b0) begin
      fail("resets not released");
    end

    // core reset alone leaves the bridge running
    for (int trial = 0; trial < 200; trial++) begin
      pulse(1'b1, $urandom_range(1, 10 * core_period));
      #(4 * core_period);
      if (bridge_core_rst || bridge_cfg_rst) begin
        fail("core reset reached the bridge");
      end
    end
    $display("ctrl_reset: core pulses done, %0d errors", errors);

    // every cfg reset seen by the cfg half reaches the core half
    for (int trial = 0; trial < 400; trial++) begin
      caught = core_half_resets;
      cfg_reset_expected = 1'b0;
      pulse(1'b0, trial % 2 == 0 ? 5000 : $urandom_range(1000, 40000));
      #(3 * cfg_period);
      wait (!bridge_cfg_rst);
      #(2 * cfg_period + 2 * core_period);
      if (cfg_reset_expected && core_half_resets == caught) begin
        fail("cfg reset did not reach the core half");
      end
      if (core_rst || port_rst != '0) begin
        fail("cfg reset reached core_rst");
      end
    end
    $display("ctrl_reset: cfg pulses done, %0d core half resets, %0d errors", core_half_resets, errors);

    // cfg resets back to back, while the core half is still leaving the last
    for (int trial = 0; trial < 400; trial++) begin
      pulse(1'b0, $urandom_range(1000, 3 * cfg_period));
    end
    #(3 * cfg_period);
    wait (!bridge_cfg_rst);
    $display("ctrl_reset: back-to-back cfg pulses done, %0d core half resets, %0d errors", core_half_resets, errors);

    if (errors != 0) begin
      $fatal(1, "ctrl_reset: FAIL, %0d errors", errors);
    end
    $display("ctrl_reset: PASS");
    $finish;
  end

endmodule
