// Register bridge unit bench

module ctrl_bridge_tb;
  import qmux_pkg::*;

  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION, 8'd4};

  int core_period = 943;
  int cfg_period = 5000;
  int core_phase = 0;
  int cfg_phase = 0;
  int errors = 0;
  int executions = 0;
  int trials = 0;
  bit jitter = 1'b0;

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

  logic        core_rst;
  logic [4:0]  port_rst;
  logic        bridge_core_rst;
  logic        bridge_core_ready;
  logic        bridge_core_request;
  logic        bridge_cfg_rst;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [3:0]  lane_enable;

  qmux_reset_sync resets (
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

  qmux_regs #(.LANES(4)) regs (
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
    .lane_busy(4'b0),
    .block_done(4'b0),
    .truncated(4'b0),
    .lane_enable(lane_enable)
  );

  // clocks
  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("core_phase=%d", core_phase));
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    void'($value$plusargs("cfg_period=%d", cfg_period));
    void'($value$plusargs("cfg_phase=%d", cfg_phase));
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2);
      cfg_clk = 1'b0;
      #(cfg_period - cfg_period / 2);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "ctrl_bridge: too many errors");
    end
  endtask

  // register file reference
  logic [31:0] scratch_model = '0;
  logic [3:0]  ctrl_model = 4'hF;
  bit          pending_in_reset = 1'b0;
  int          sequence_number = 0;

  // Every access carries a unique write data word, reads included, so that
  // each performed access can be traced to its request.
  int unsigned performed[logic [31:0]];
  logic [31:0] executed_rdata[logic [31:0]];

  function automatic logic [31:0] new_tag();
    sequence_number++;
    return {sequence_number[15:0], 16'($urandom)};
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    case (addr[7:2])
      REG_ID[7:2]: return ID_VALUE;
      REG_CTRL[7:2]: return {28'd0, ctrl_model};
      REG_SCRATCH[7:2]: return scratch_model;
      default: return 32'd0;
    endcase
  endfunction

  // check accesses in the core domain
  always @(negedge core_clk) begin
    if (reg_req && (core_rst || bridge_core_rst)) begin
      fail("access performed in reset");
    end

    if (pending_in_reset && !core_rst && !bridge_core_rst && !reg_req) begin
      fail("waiting access not performed in the first cycle after core reset");
    end

    if (reg_req) begin
      executions++;
      if (performed.exists(reg_wdata)) begin
        fail($sformatf("access 0x%08h performed twice", reg_wdata));
        performed[reg_wdata]++;
      end else begin
        performed[reg_wdata] = 1;
      end
      executed_rdata[reg_wdata] = reg_rdata;
      if (reg_rdata !== expected_read(reg_addr)) begin
        fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", reg_addr, reg_rdata, expected_read(reg_addr)));
      end
      if (reg_we && reg_addr[7:2] == REG_SCRATCH[7:2]) begin
        scratch_model = reg_wdata;
      end
      if (reg_we && reg_addr[7:2] == REG_CTRL[7:2]) begin
        ctrl_model = reg_wdata[3:0];
      end
    end

    if (core_rst) begin
      scratch_model = '0;
      ctrl_model = 4'hF;
    end

    pending_in_reset = core_rst && !bridge_core_rst && bridge.request_sync && !bridge.ack_flag;
  end

  // requester with its own reset synchronizer on cfg_rst_n
  logic [1:0] requester_sync = 2'b00;
  logic       requester_rst;
  bit         share_reset = 1'b1;
  bit         expecting = 1'b0;
  bit         abandoned = 1'b0;
  bit         cfg_reset_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic        ack_seen_cfg = 1'b0;

  always @(posedge cfg_clk) begin
    requester_sync <= {requester_sync[0], cfg_rst_n};
  end

  assign requester_rst = ~requester_sync[1];

  // An abandoned access can still be acknowledged when the bridge did not
  // see the reset pulse that the requester saw. It ends with a bridge reset
  // or with the fall of that acknowledge.
  logic ack_seen = 1'b0;

  always @(negedge cfg_clk) begin
    if (bridge_cfg_rst || (ack_seen && !cfg_ack)) begin
      abandoned = 1'b0;
    end
    ack_seen = cfg_ack;
  end

  // check the cfg side of the port
  always @(negedge cfg_clk) begin
    if (cfg_ack && bridge_cfg_rst) begin
      fail("cfg_ack high in cfg reset");
    end
    if (cfg_ack && !expecting && !abandoned && !requester_rst) begin
      fail("cfg_ack without a request");
    end
    if (cfg_reset_seen && bridge_cfg_rst && cfg_rdata !== '0) begin
      fail("cfg_rdata not cleared in cfg reset");
    end
    if (cfg_rdata !== rdata_seen && !bridge_cfg_rst && !cfg_reset_seen && !(cfg_ack && !ack_seen_cfg)) begin
      fail("cfg_rdata changed without an acknowledge");
    end
    cfg_reset_seen = bridge_cfg_rst;
    rdata_seen = cfg_rdata;
    ack_seen_cfg = cfg_ack;
  end

  // Run one four-phase access. A requester that shares cfg_rst_n abandons
  // the access in its reset; one that does not gives up after a timeout.
  task automatic access(input bit we, input logic [7:0] addr, output logic [31:0] tag,
                        output logic [31:0] rdata, output bit acked);
    int waited;
    int timeout;

    timeout = (80 * core_period + 40 * cfg_period) / cfg_period;
    tag = new_tag();
    acked = 1'b0;
    rdata = 'x;
    @(posedge cfg_clk);
    #1;
    while ((share_reset && requester_rst) || cfg_ack) begin
      @(posedge cfg_clk);
      #1;
    end

    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = tag;
    expecting = 1'b1;

    waited = 0;
    forever begin
      @(posedge cfg_clk);
      #1;
      if (share_reset && requester_rst) begin
        cfg_req = 1'b0;
        abandoned = 1'b1;
        expecting = 1'b0;
        return;
      end
      if (cfg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout) begin
        cfg_req = 1'b0;
        repeat (4) @(posedge cfg_clk);
        expecting = 1'b0;
        return;
      end
    end

    rdata = cfg_rdata;
    acked = 1'b1;
    cfg_req = 1'b0;
    forever begin
      @(posedge cfg_clk);
      #1;
      if (!cfg_ack || (share_reset && requester_rst)) begin
        break;
      end
    end
    expecting = 1'b0;
  endtask

  // check a completed access against what the register file did
  task automatic check_completed(input string label, input logic [31:0] tag, input logic [31:0] rdata);
    if (!performed.exists(tag)) begin
      fail($sformatf("%s: acknowledged but not performed", label));
    end else if (rdata !== executed_rdata[tag]) begin
      fail($sformatf("%s: cfg_rdata 0x%08h, register file gave 0x%08h", label, rdata, executed_rdata[tag]));
    end
  endtask

  // run an access that must complete
  task automatic checked_access(input bit we, input logic [7:0] addr);
    logic [31:0] tag;
    logic [31:0] rdata;
    bit acked;

    access(we, addr, tag, rdata, acked);
    if (!acked) begin
      fail($sformatf("access to 0x%02h not acknowledged", addr));
    end else begin
      check_completed($sformatf("access to 0x%02h", addr), tag, rdata);
    end
  endtask

  task automatic random_access();
    case ($urandom_range(0, 6))
      0: checked_access(1'b1, REG_SCRATCH);
      1: checked_access(1'b0, REG_SCRATCH);
      2: checked_access(1'b0, REG_ID);
      3: checked_access(1'b1, REG_CTRL);
      4: checked_access(1'b0, REG_CTRL);
      5: checked_access(1'b1, REG_STATUS);
      default: checked_access(1'b0, 8'h18);
    endcase
  endtask

  // pick the access of a disturbed trial
  task automatic trial_access(input int kind, output logic [31:0] tag, output logic [31:0] rdata, output bit acked);
    case (kind % 3)
      0: access(1'b1, REG_SCRATCH, tag, rdata, acked);
      1: access(1'b0, REG_SCRATCH, tag, rdata, acked);
      default: access(1'b0, REG_ID, tag, rdata, acked);
    endcase
  endtask

  // Pulse core reset at an offset from the start of an access. The access
  // must complete once, with the data that the register file gave.
  task automatic core_reset_trial(input int offset, input int length, input int kind);
    logic [31:0] tag;
    logic [31:0] rdata;
    bit acked;

    fork
      trial_access(kind, tag, rdata, acked);
      begin
        wait (cfg_req);
        #(offset);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
      end
    join

    trials++;
    if (!acked) begin
      fail($sformatf("core reset at +%0d ps: access not acknowledged", offset));
    end else begin
      check_completed($sformatf("core reset at +%0d ps", offset), tag, rdata);
    end

    wait (!core_rst);
    checked_access(1'b0, REG_SCRATCH);
  endtask

  // Pulse cfg reset at an offset from an anchor of an access: 0 request
  // raised, 1 access performed, 2 cfg_ack raised. The monitor allows one
  // performance at most, and an acknowledged access must have been performed.
  task automatic cfg_reset_trial(input int anchor, input int offset, input int length, input int kind);
    logic [31:0] tag;
    logic [31:0] rdata;
    bit acked;

    // A pulse shorter than two cfg_clk periods can reach one synchronizer
    // and miss another, so the random synchronizer runs use longer ones.
    if (jitter && length <= 2 * cfg_period) begin
      length = 2 * cfg_period + 1;
    end

    fork
      trial_access(kind, tag, rdata, acked);
      begin
        case (anchor)
          0: wait (cfg_req);
          1: wait (reg_req);
          default: wait (cfg_ack);
        endcase
        #(offset);
        cfg_rst_n = 1'b0;
        #(length);
        cfg_rst_n = 1'b1;
      end
    join

    trials++;
    if (acked) begin
      check_completed($sformatf("cfg reset %0d at +%0d ps", anchor, offset), tag, rdata);
    end

    // access in the first requester cycle after its reset
    checked_access(1'b1, REG_SCRATCH);

    // access in the first cycle after the bridge reset
    wait (!bridge_cfg_rst);
    checked_access(1'b0, REG_SCRATCH);
  endtask

  initial begin
    int step;
    int window;

    jitter = $test$plusargs("jitter");
    $display("ctrl_bridge: core_clk %0d ps, cfg_clk %0d ps%s", core_period, cfg_period, jitter ? ", random synchronizers" : "");

    // reset both domains
    #(20 * cfg_period);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (!bridge_cfg_rst && !core_rst);
    if (cfg_ack !== 1'b0 || cfg_rdata !== '0 || lane_enable !== 4'hF) begin
      fail("outputs not at their reset values");
    end

    // plain accesses
    for (int count = 0; count < 200; count++) begin
      random_access();
    end
    $display("ctrl_bridge: 200 plain accesses done, %0d errors", errors);

    // core reset across the access window
    step = 200;
    window = 8 * cfg_period + 6 * core_period;
    for (int offset = 0; offset < window; offset += step) begin
      core_reset_trial(offset, $urandom_range(1, 12) * core_period + $urandom_range(0, core_period), offset / step);
    end
    $display("ctrl_bridge: core reset sweep done, %0d trials, %0d errors", trials, errors);

    // cfg reset from the request onwards, with a requester that shares it
    share_reset = 1'b1;
    for (int offset = 0; offset < window; offset += step) begin
      cfg_reset_trial(0, offset, (offset / step) % 2 == 0 ? 5000 : 23000, offset / step);
    end
    $display("ctrl_bridge: cfg reset sweep done, %0d trials, %0d errors", trials, errors);

    // short cfg reset just after a write was performed
    for (int offset = 0; offset < 10000; offset += 250) begin
      share_reset = 1'b1;
      cfg_reset_trial(1, offset, 5000, 0);
      share_reset = 1'b0;
      cfg_reset_trial(1, offset, 5000, 0);
    end
    share_reset = 1'b1;
    $display("ctrl_bridge: 5 ns cfg reset after a write done, %0d trials, %0d errors", trials, errors);

    // cfg reset just after cfg_ack rose on a read
    for (int offset = 0; offset < 6000; offset += 250) begin
      cfg_reset_trial(2, offset, 5000, 1);
      cfg_reset_trial(2, offset, 20000, 2);
    end
    $display("ctrl_bridge: cfg reset after cfg_ack done, %0d trials, %0d errors", trials, errors);

    // request held across a cfg reset by a requester that does not share it
    share_reset = 1'b0;
    for (int offset = 0; offset < window; offset += 4 * step) begin
      cfg_reset_trial(0, offset, 23000, offset / step);
    end
    share_reset = 1'b1;
    $display("ctrl_bridge: held request sweep done, %0d trials, %0d errors", trials, errors);

    // random resets of either domain during traffic
    for (int count = 0; count < 300; count++) begin
      if ($urandom_range(0, 1) == 0) begin
        core_reset_trial($urandom_range(0, window), $urandom_range(core_period, 20 * core_period), count);
      end else begin
        cfg_reset_trial($urandom_range(0, 2), $urandom_range(0, 3 * cfg_period), $urandom_range(cfg_period, 6 * cfg_period), count);
      end
    end
    $display("ctrl_bridge: random reset soak done, %0d trials, %0d errors", trials, errors);

    if (errors != 0) begin
      $fatal(1, "ctrl_bridge: FAIL, %0d errors", errors);
    end
    $display("ctrl_bridge: PASS, %0d accesses performed", executions);
    $finish;
  end

endmodule
