// Power-up unit bench

module ctrl_powerup_tb;
  import qmux_pkg::*;

  localparam int LANES = 3;
  localparam int PORTS = 5;
  localparam logic [31:0] CTRL_RESET = 32'h7;

  // Keep pin edges this far from every clock edge, so that the edge at which
  // a synchronizer first sees a pin is defined.
  localparam int GUARD = 40;
  localparam int RELEASE_LIMIT = 50000;
  localparam int ACK_TIMEOUT = 40;

  // Up to the fourth edge of its clock a domain can still show its power-up
  // reset value (one edge more with a synchronizer that resolves late). An
  // access until then is undone by the reset that follows, so the checks
  // start there.
  localparam int SETTLE_EDGES = 4;

  int core_period = 943;
  int cfg_period = 5000;
  int core_phase = 943;
  int cfg_phase = 700;
  int trial_count = 400;
  int errors = 0;
  int trial_errors = 0;
  int trial = 0;
  bit clocks_on = 1'b0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic             core_rst;
  logic [PORTS-1:0] port_rst;
  logic             bridge_core_rst;
  logic             bridge_core_ready;
  logic             bridge_core_request;
  logic             bridge_cfg_rst;
  logic             reg_req;
  logic             reg_we;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic [LANES-1:0] lane_enable;

  qmux_reset_sync #(
    .PORTS(PORTS)
  ) resets (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .core_rst(core_rst),
    .port_rst(port_rst),
    .bridge_core_request(bridge_core_request),
    .bridge_core_rst(bridge_core_rst),
    .bridge_core_ready(bridge_core_ready),
    .bridge_cfg_rst(bridge_cfg_rst)
  );

  qmux_cfg_bridge bridge (
    .cfg_clk(cfg_clk),
    .bridge_cfg_rst(bridge_cfg_rst),
    .clk(core_clk),
    .bridge_core_rst(bridge_core_rst),
    .bridge_core_ready(bridge_core_ready),
    .bridge_core_request(bridge_core_request),
    .rst(core_rst),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  qmux_regs #(
    .LANES(LANES)
  ) regs (
    .clk(core_clk),
    .rst(core_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .desc_error(1'b0),
    .dma_error(1'b0),
    .grant_accepted(1'b0),
    .lane_busy('0),
    .block_done('0),
    .truncated('0),
    .lane_enable(lane_enable)
  );

  // Flops without a reset, set at power-up. The bridge's flops with a reset
  // and the register file are set as well. The hold-back flags of the random
  // synchronizer model are not design flops and keep their own values.
  `define RESET_SYNC_FLOPS { \
    resets.core_chain.first_stage, resets.core_chain.q, \
    resets.core_rst, resets.port_rst, \
    resets.cfg_chain.first_stage, resets.cfg_chain.q, \
    resets.bridge_reset_request, resets.bridge_reset_again, \
    resets.bridge_core_chain.first_stage, resets.bridge_core_chain.q, \
    resets.cfg_core_chain.first_stage, resets.cfg_core_chain.q, \
    resets.bridge_core_done, resets.bridge_core_ready, \
    resets.bridge_cfg_chain.first_stage, resets.bridge_cfg_chain.q}

  `define BRIDGE_CFG_FLOPS { \
    bridge.request_sample, bridge.request_armed, bridge.request_flag, \
    bridge.request_we, bridge.request_addr, bridge.request_wdata, \
    bridge.ack_chain.first_stage, bridge.ack_chain.q, \
    bridge.ack_q, bridge.cfg_rdata}

  `define BRIDGE_CORE_FLOPS { \
    bridge.request_chain.first_stage, bridge.request_chain.q, \
    bridge.ack_flag, bridge.read_hold}

  `define REGS_FLOPS { \
    regs.lane_enable, regs.desc_error_status, regs.dma_error_status, \
    regs.scratch, regs.grant_count, regs.block_count, regs.trunc_count}

  localparam int RESET_SYNC_BITS = PORTS + 15;
  localparam int BRIDGE_CFG_BITS = 79;
  localparam int BRIDGE_CORE_BITS = 35;
  localparam int REGS_BITS = LANES * 65 + 66;

  // clocks, stopped between trials
  initial begin
    forever begin
      wait (clocks_on);
      #(core_phase);
      while (clocks_on) begin
        core_clk = 1'b1;
        #(core_period / 2);
        core_clk = 1'b0;
        #(core_period - core_period / 2);
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      #(cfg_phase);
      while (clocks_on) begin
        cfg_clk = 1'b1;
        #(cfg_period / 2);
        cfg_clk = 1'b0;
        #(cfg_period - cfg_period / 2);
      end
    end
  end

  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: trial %0d: %s", $time, trial, message);
    if (errors > 20) begin
      $fatal(1, "ctrl_powerup: FAIL, too many errors");
    end
  endtask

  // the access that the requester has raised
  bit          request_open = 1'b0;
  bit          request_performed = 1'b0;
  logic        open_we;
  logic [7:0]  open_addr;
  logic [31:0] open_wdata;

  // check accesses in the core domain
  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES && reg_req && !core_rst) begin
      if (!request_open) begin
        fail($sformatf("access performed that was never requested (address 0x%02h, write enable %0d, write data 0x%08h)",
                       reg_addr, reg_we, reg_wdata));
      end else if (request_performed) begin
        fail($sformatf("access to 0x%02h performed twice", reg_addr));
      end else if (reg_we !== open_we || reg_addr !== open_addr || (reg_we && reg_wdata !== open_wdata)) begin
        fail($sformatf("access performed as address 0x%02h, write enable %0d, write data 0x%08h, requested 0x%02h, %0d, 0x%08h",
                       reg_addr, reg_we, reg_wdata, open_addr, open_we, open_wdata));
      end
      request_performed = request_open;
    end
  end

  // check the cfg side of the port
  always @(negedge cfg_clk) begin
    if (cfg_edges >= SETTLE_EDGES && cfg_ack && !request_open) begin
      fail("cfg_ack without a request");
    end
  end

  // Run one four-phase access. A port that never answers ends the access
  // with an error instead of hanging the bench.
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked);
    int waited;

    acked = 1'b0;
    rdata = 'x;
    @(posedge cfg_clk);
    #1;

    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    open_we = we;
    open_addr = addr;
    open_wdata = wdata;
    request_performed = 1'b0;
    request_open = 1'b1;

    waited = 0;
    while (!cfg_ack && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
    if (!cfg_ack) begin
      fail($sformatf("access to 0x%02h not acknowledged within %0d cfg_clk cycles", addr, ACK_TIMEOUT));
      cfg_req = 1'b0;
      return;
    end

    rdata = cfg_rdata;
    acked = 1'b1;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
    if (cfg_ack) begin
      fail($sformatf("cfg_ack of the access to 0x%02h still high %0d cfg_clk cycles after cfg_req fell", addr, ACK_TIMEOUT));
    end
    if (!request_performed) begin
      fail($sformatf("access to 0x%02h acknowledged but not performed", addr));
    end
    request_open = 1'b0;
  endtask

  // read one register and compare it with its reset value
  task automatic check_read(input string name, input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit acked;

    access(1'b0, addr, 32'h0, rdata, acked);
    if (acked && rdata !== expected) begin
      fail($sformatf("%s read 0x%08h after reset, expected 0x%0h", name, rdata, expected));
    end
  endtask

  // look at the register file itself
  task automatic check_registers(input string when);
    if (lane_enable !== CTRL_RESET[LANES-1:0]) begin
      fail($sformatf("CTRL holds 0x%0h %s, expected 0x%0h", lane_enable, when, CTRL_RESET));
    end
    if (regs.scratch !== '0) begin
      fail($sformatf("SCRATCH holds 0x%08h %s, expected 0", regs.scratch, when));
    end
    if ({regs.dma_error_status, regs.desc_error_status} !== 2'b00) begin
      fail($sformatf("STATUS holds 0x%0h %s, expected 0", {regs.dma_error_status, regs.desc_error_status}, when));
    end
  endtask

  // Wait for the core domain and the port to leave reset, then check the
  // registers before the requester can have changed them.
  task automatic check_after_reset();
    int waited = 0;

    while (waited < 200 && !(core_edges >= SETTLE_EDGES && core_rst_n && cfg_rst_n && !core_rst && !bridge_cfg_rst)) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200) begin
      fail("core domain or register port still in reset 200 core_clk cycles after power-up");
    end else begin
      check_registers("when the core domain and the port leave reset");
    end
  endtask

  // Pick a release time at least minimum after power-up. Half of the picks
  // lie within 300 ps of the minimum, where a core domain released early
  // can leave reset before the bridge reset reaches the core half.
  function automatic int pick_release(input int minimum, input int maximum);
    if (maximum <= minimum) begin
      return minimum;
    end
    if ($urandom_range(0, 1) == 0) begin
      return minimum + $urandom_range(0, 300);
    end
    return $urandom_range(minimum, maximum);
  endfunction

  function automatic bit near_edge(input int at, input int phase, input int period);
    int offset;

    if (at < phase) begin
      return phase - at < GUARD;
    end
    offset = (at - phase) % period;
    return offset < GUARD || period - offset < GUARD;
  endfunction

  // move a pin edge later until it is clear of both clocks
  function automatic int clear_of_edges(input int at);
    while (near_edge(at, core_phase, core_period) || near_edge(at, cfg_phase, cfg_period)) begin
      at += GUARD;
    end
    return at;
  endfunction

  // read the power-up state back, which also shows that it was taken
  function automatic string state_text();
    string text;

    text = $sformatf("core_chain %b%b, core_rst %b, port_rst %b, cfg_chain %b%b, request %b, again %b, ",
                     resets.core_chain.first_stage, resets.core_chain.q, resets.core_rst, resets.port_rst,
                     resets.cfg_chain.first_stage, resets.cfg_chain.q,
                     resets.bridge_reset_request, resets.bridge_reset_again);
    text = {text, $sformatf("bridge_core_chain %b%b, cfg_core_chain %b%b, done %b, ready %b, bridge_cfg_chain %b%b, ",
                            resets.bridge_core_chain.first_stage, resets.bridge_core_chain.q,
                            resets.cfg_core_chain.first_stage, resets.cfg_core_chain.q,
                            resets.bridge_core_done, resets.bridge_core_ready,
                            resets.bridge_cfg_chain.first_stage, resets.bridge_cfg_chain.q)};
    text = {text, $sformatf("request_sample %b, request_armed %b, request_flag %b, we %b, addr 0x%02h, wdata 0x%08h, ",
                            bridge.request_sample, bridge.request_armed, bridge.request_flag,
                            bridge.request_we, bridge.request_addr, bridge.request_wdata)};
    text = {text, $sformatf("ack_chain %b%b, ack_q %b, request_chain %b%b, ack_flag %b, lane_enable %b",
                            bridge.ack_chain.first_stage, bridge.ack_chain.q, bridge.ack_q,
                            bridge.request_chain.first_stage, bridge.request_chain.q, bridge.ack_flag,
                            regs.lane_enable)};
    return text;
  endfunction

  // Set the state in which the bridge without the ready flag wrote 0 to
  // CTRL: a stale write request in both halves, the core reset synchronizer
  // showing reset and the cfg one not, so that the core domain leaves reset
  // before the bridge reset reaches the core half. The ready flag and its
  // view of cfg_rst_n start set. Every other flop is 0.
  task automatic power_up_fixed();
    `RESET_SYNC_FLOPS = '0;
    `BRIDGE_CFG_FLOPS = '0;
    `BRIDGE_CORE_FLOPS = '0;
    `REGS_FLOPS = '0;

    resets.core_rst = 1'b1;
    resets.port_rst = '1;
    resets.cfg_chain.first_stage = 1'b1;
    resets.cfg_chain.q = 1'b1;
    resets.cfg_core_chain.first_stage = 1'b1;
    resets.cfg_core_chain.q = 1'b1;
    resets.bridge_core_ready = 1'b1;

    bridge.request_flag = 1'b1;
    bridge.request_we = 1'b1;
    bridge.request_addr = REG_CTRL;
    bridge.request_wdata = 32'h0;
    bridge.request_chain.first_stage = 1'b1;
    bridge.request_chain.q = 1'b1;
  endtask

  // Give every flop a random value. Half of the trials also hold a stale
  // request waiting in the core half, and the held fields often point at a
  // register that the reads below look at.
  task automatic power_up_random();
    logic [RESET_SYNC_BITS-1:0] reset_sync_state;
    logic [BRIDGE_CFG_BITS-1:0] bridge_cfg_state;
    logic [BRIDGE_CORE_BITS-1:0] bridge_core_state;
    logic [REGS_BITS-1:0] regs_state;

    for (int i = 0; i < RESET_SYNC_BITS; i++) reset_sync_state[i] = 1'($urandom);
    for (int i = 0; i < BRIDGE_CFG_BITS; i++) bridge_cfg_state[i] = 1'($urandom);
    for (int i = 0; i < BRIDGE_CORE_BITS; i++) bridge_core_state[i] = 1'($urandom);
    for (int i = 0; i < REGS_BITS; i++) regs_state[i] = 1'($urandom);

    `RESET_SYNC_FLOPS = reset_sync_state;
    `BRIDGE_CFG_FLOPS = bridge_cfg_state;
    `BRIDGE_CORE_FLOPS = bridge_core_state;
    `REGS_FLOPS = regs_state;

    // check that the hierarchical writes took
    if (`RESET_SYNC_FLOPS !== reset_sync_state || `BRIDGE_CFG_FLOPS !== bridge_cfg_state
        || `BRIDGE_CORE_FLOPS !== bridge_core_state || `REGS_FLOPS !== regs_state) begin
      fail("power-up state not taken");
    end

    if ($urandom_range(0, 1) == 0) begin
      bridge.request_flag = 1'b1;
      bridge.request_chain.first_stage = 1'b1;
      bridge.request_chain.q = 1'b1;
      bridge.ack_flag = 1'b0;
      resets.bridge_core_ready = 1'b1;
    end

    case ($urandom_range(0, 5))
      0, 1: bridge.request_addr = REG_CTRL;
      2: bridge.request_addr = REG_SCRATCH;
      3: bridge.request_addr = REG_STATUS;
      default: ;
    endcase
    if ($urandom_range(0, 1) == 0) begin
      bridge.request_we = 1'b1;
      bridge.request_wdata = $urandom_range(0, 1) == 0 ? 32'h0 : 32'hFFFF_FFFF;
    end
  endtask

  int order_count[3] = '{0, 0, 0};
  string order_name[3] = '{"core first", "cfg first", "together"};

  // One power-up: both pins low and every flop set at the start, clocks
  // started at their phases, pins released at their times, then the
  // requester reads the reset values and writes SCRATCH.
  task automatic power_up(input bit fixed);
    int core_release;
    int cfg_release;
    int order;
    time start;
    string state;
    logic [31:0] rdata;
    logic [31:0] value;
    bit acked;

    // stop the clocks of the last trial
    if (clocks_on) begin
      clocks_on = 1'b0;
      #(2 * cfg_period);
    end

    start = $time;
    trial_errors = errors;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    request_open = 1'b0;
    core_edges = 0;
    cfg_edges = 0;

    // clock phases and release times
    if (fixed) begin
      core_phase = 943;
      cfg_phase = 700;
      core_release = 1990;
      cfg_release = 10800;
      order = 0;
    end else begin
      core_phase = $urandom_range(GUARD, core_period);
      cfg_phase = $urandom_range(GUARD, cfg_period);
      order = $urandom_range(0, 2);
      case (order)
        0: begin
          core_release = clear_of_edges(pick_release(2 * core_period + GUARD, RELEASE_LIMIT - 2 * GUARD));
          cfg_release = clear_of_edges(pick_release(core_release > 2 * cfg_period ? core_release + GUARD : 2 * cfg_period + GUARD,
                                                    RELEASE_LIMIT));
        end
        1: begin
          cfg_release = clear_of_edges(pick_release(2 * cfg_period + GUARD, RELEASE_LIMIT - 2 * GUARD));
          core_release = clear_of_edges(pick_release(cfg_release + GUARD, RELEASE_LIMIT));
        end
        default: begin
          cfg_release = clear_of_edges(pick_release(2 * cfg_period + GUARD, RELEASE_LIMIT));
          core_release = cfg_release;
        end
      endcase
    end
    order_count[order]++;

    // power-up state
    if (fixed) begin
      power_up_fixed();
    end else begin
      power_up_random();
    end
    state = state_text();
    if (fixed) begin
      $display("ctrl_powerup: fixed case, power-up state %s", state);
    end

    clocks_on = 1'b1;
    fork
      begin
        #(core_release);
        core_rst_n = 1'b1;
      end
      begin
        #(cfg_release);
        cfg_rst_n = 1'b1;
      end
      check_after_reset();
      begin
        wait (core_rst_n && cfg_rst_n);
        repeat (fixed ? 0 : $urandom_range(0, 6)) @(posedge cfg_clk);
        check_read("CTRL", REG_CTRL, CTRL_RESET);
        check_read("SCRATCH", REG_SCRATCH, 32'h0);
        check_read("STATUS", REG_STATUS, 32'h0);
        check_registers("after the reads");

        // the port still works for a write
        value = $urandom;
        access(1'b1, REG_SCRATCH, value, rdata, acked);
        if (acked && rdata !== 32'h0) begin
          fail($sformatf("SCRATCH write returned 0x%08h, expected the reset value 0", rdata));
        end
        access(1'b0, REG_SCRATCH, 32'h0, rdata, acked);
        if (acked && rdata !== value) begin
          fail($sformatf("SCRATCH read 0x%08h after writing 0x%08h", rdata, value));
        end
      end
    join

    if (errors != trial_errors) begin
      $display("ctrl_powerup: trial %0d failed: %s, power-up at %0t ps, first core_clk edge +%0d ps, first cfg_clk edge +%0d ps, core_rst_n rises +%0d ps, cfg_rst_n rises +%0d ps, power-up state %s",
               trial, order_name[order], start, core_phase, cfg_phase, core_release, cfg_release, state);
    end
    trial++;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("trials=%d", trial_count));
    #(64'(trial_count + 1) * 2_000_000);
    $fatal(1, "ctrl_powerup: FAIL, watchdog expired after %0d trials", trial);
  end

  initial begin
    void'($value$plusargs("trials=%d", trial_count));

    // The builds pass -Wno-WIDTH, so check the group widths here.
    if ($bits(`RESET_SYNC_FLOPS) != RESET_SYNC_BITS || $bits(`BRIDGE_CFG_FLOPS) != BRIDGE_CFG_BITS
        || $bits(`BRIDGE_CORE_FLOPS) != BRIDGE_CORE_BITS || $bits(`REGS_FLOPS) != REGS_BITS) begin
      $fatal(1, "ctrl_powerup: FAIL, power-up groups of %0d, %0d, %0d and %0d bits", $bits(`RESET_SYNC_FLOPS),
             $bits(`BRIDGE_CFG_FLOPS), $bits(`BRIDGE_CORE_FLOPS), $bits(`REGS_FLOPS));
    end

    $display("ctrl_powerup: core_clk %0d ps, cfg_clk %0d ps, %0d random trials", core_period, cfg_period, trial_count);

    // power-up case S9 of the Quetzal-MUX design review
    power_up(1'b1);
    $display("ctrl_powerup: fixed case done, %0d errors", errors);

    // random power-up states, phases and releases
    for (int count = 1; count <= trial_count; count++) begin
      power_up(1'b0);
      if (count % 100 == 0) begin
        $display("ctrl_powerup: %0d random trials done (%0d core first, %0d cfg first, %0d together), %0d errors",
                 count, order_count[0], order_count[1], order_count[2], errors);
      end
    end

    if (errors != 0) begin
      $fatal(1, "ctrl_powerup: FAIL, %0d errors", errors);
    end
    $display("ctrl_powerup: PASS, %0d trials", trial);
    $finish;
  end

endmodule
