// Register file unit bench

module ctrl_regs_tb #(
  parameter int LANES = 4
);
  import qmux_pkg::*;

  localparam int PERIOD = 943;
  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION, 8'(LANES)};

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [7:0]        reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;
  logic              desc_error = 1'b0;
  logic              dma_error = 1'b0;
  logic              grant_accepted = 1'b0;
  logic [LANES-1:0]  lane_busy = '0;
  logic [LANES-1:0]  block_done = '0;
  logic [LANES-1:0]  truncated = '0;
  logic [LANES-1:0]  lane_enable;

  qmux_regs #(.LANES(LANES)) dut (
    .clk(clk),
    .rst(rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .desc_error(desc_error),
    .dma_error(dma_error),
    .grant_accepted(grant_accepted),
    .lane_busy(lane_busy),
    .block_done(block_done),
    .truncated(truncated),
    .lane_enable(lane_enable)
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
      $fatal(1, "ctrl_regs: too many errors");
    end
  endtask

  // reference registers
  logic [LANES-1:0]  ctrl_model;
  logic [1:0]        status_model;
  logic [31:0]       scratch_model;
  logic [31:0]       grant_model;
  logic [31:0]       block_model[LANES];
  logic [31:0]       trunc_model[LANES];
  int                races = 0;

  task automatic reset_model();
    ctrl_model = '1;
    status_model = '0;
    scratch_model = '0;
    grant_model = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      block_model[lane] = '0;
      trunc_model[lane] = '0;
    end
  endtask

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    logic [5:0] word;

    word = addr[7:2];
    if (word == REG_ID[7:2]) return ID_VALUE;
    if (word == REG_CTRL[7:2]) return 32'(ctrl_model);
    if (word == REG_STATUS[7:2]) return 32'(status_model);
    if (word == REG_LANE_BUSY[7:2]) return 32'(lane_busy);
    if (word == REG_GRANTS[7:2]) return grant_model;
    if (word == REG_SCRATCH[7:2]) return scratch_model;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word == REG_BLOCKS[7:2] + 6'(lane)) return block_model[lane];
      if (word == REG_TRUNC[7:2] + 6'(lane)) return trunc_model[lane];
    end
    return '0;
  endfunction

  // Check the read data of this cycle, then apply its inputs to the
  // reference as the register file will at the coming edge.
  task automatic finish_cycle();
    logic [5:0] word;
    logic [1:0] clear;

    #1;
    if (reg_rdata !== expected_read(reg_addr)) begin
      fail($sformatf("address 0x%02h read 0x%08h, expected 0x%08h", reg_addr, reg_rdata, expected_read(reg_addr)));
    end
    if (lane_enable !== ctrl_model) begin
      fail($sformatf("lane_enable %b, expected %b", lane_enable, ctrl_model));
    end

    word = reg_addr[7:2];
    clear = (reg_req && reg_we && word == REG_STATUS[7:2]) ? reg_wdata[1:0] : 2'b00;
    if ((clear & {dma_error, desc_error}) != 0) begin
      races++;
    end

    if (rst) begin
      reset_model();
    end else begin
      status_model = {dma_error, desc_error} | (status_model & ~clear);
      if (reg_req && reg_we && word == REG_CTRL[7:2]) ctrl_model = reg_wdata[LANES-1:0];
      if (reg_req && reg_we && word == REG_SCRATCH[7:2]) scratch_model = reg_wdata;
      if (grant_accepted) grant_model++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (block_done[lane]) block_model[lane]++;
        if (truncated[lane]) trunc_model[lane]++;
      end
    end

    @(posedge clk);
    #1;
  endtask

  // drive one access and let the cycle finish
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    finish_cycle();
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic idle_cycle();
    reg_req = 1'b0;
    reg_we = 1'($urandom_range(0, 1));
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    finish_cycle();
  endtask

  task automatic clear_events();
    desc_error = 1'b0;
    dma_error = 1'b0;
    grant_accepted = 1'b0;
    block_done = '0;
    truncated = '0;
  endtask

  initial begin
    $display("ctrl_regs: LANES %0d", LANES);
    reset_model();
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // read every address after reset
    for (int addr = 0; addr < 256; addr++) begin
      access(1'b0, 8'(addr), 32'd0);
    end
    $display("ctrl_regs: reset values checked, %0d errors", errors);

    // write every address with ones, then with zeros
    for (int addr = 0; addr < 256; addr++) begin
      access(1'b1, 8'(addr), 32'hFFFF_FFFF);
      for (int check = 0; check < 256; check += 4) begin
        access(1'b0, 8'(check), 32'd0);
      end
    end
    for (int addr = 0; addr < 256; addr++) begin
      access(1'b1, 8'(addr), 32'd0);
    end
    $display("ctrl_regs: write decode checked, %0d errors", errors);

    // set and clear each status bit, with a same-cycle event
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      desc_error = bit_index == 0;
      dma_error = bit_index == 1;
      idle_cycle();
      clear_events();
      access(1'b0, REG_STATUS, 32'd0);
      access(1'b1, REG_STATUS, 32'd0);
      access(1'b1, REG_STATUS, 32'd1 << (1 - bit_index));
      access(1'b0, REG_STATUS, 32'd0);
      access(1'b1, REG_STATUS, 32'd1 << bit_index);
      access(1'b0, REG_STATUS, 32'd0);
      desc_error = bit_index == 0;
      dma_error = bit_index == 1;
      access(1'b1, REG_STATUS, 32'h3);
      clear_events();
      access(1'b0, REG_STATUS, 32'd0);
      if (status_model[bit_index] !== 1'b1) begin
        fail("status bit lost to a same-cycle clear");
      end
      access(1'b1, REG_STATUS, 32'h3);
      access(1'b0, REG_STATUS, 32'd0);
    end
    $display("ctrl_regs: status set and clear checked, %0d errors", errors);

    // random traffic with events, accesses and resets
    for (int cycle = 0; cycle < 100000; cycle++) begin
      desc_error = $urandom_range(0, 7) == 0;
      dma_error = $urandom_range(0, 7) == 0;
      grant_accepted = 1'($urandom_range(0, 1));
      block_done = LANES'($urandom);
      truncated = LANES'($urandom) & LANES'($urandom);
      lane_busy = LANES'($urandom);
      rst = $urandom_range(0, 9999) == 0;
      if ($urandom_range(0, 1) == 0) begin
        case ($urandom_range(0, 3))
          0: access(1'b1, REG_STATUS, $urandom);
          1: access(1'b1, REG_CTRL, $urandom);
          2: access(1'($urandom_range(0, 1)), 8'($urandom_range(0, 63)), $urandom);
          default: access(1'b0, 8'($urandom), $urandom);
        endcase
      end else begin
        idle_cycle();
      end
      if (cycle % 25000 == 24999) begin
        $display("ctrl_regs: cycle %0d, %0d status races, %0d errors", cycle + 1, races, errors);
      end
    end
    rst = 1'b0;
    clear_events();

    if (races == 0) begin
      fail("no same-cycle set and clear was seen");
    end
    if (errors != 0) begin
      $fatal(1, "ctrl_regs: FAIL, %0d errors", errors);
    end
    $display("ctrl_regs: PASS");
    $finish;
  end

endmodule
