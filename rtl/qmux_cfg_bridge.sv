// Register port bridge

module qmux_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        bridge_cfg_rst,
  input  logic        clk,
  input  logic        bridge_core_rst,
  input  logic        bridge_core_ready,
  output logic        bridge_core_request,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request_sample;
  logic        request_armed;
  logic        request_flag;
  logic        request_start;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_q;
  logic        ack_sync;

  logic        request_sync;
  logic        access;
  logic        ack_flag;
  logic [31:0] read_hold;

  // register the request pin
  always_ff @(posedge cfg_clk) begin
    request_sample <= cfg_req;
  end

  // Take a request only after cfg_req has been low since the last one was
  // taken, so that a request held across a cfg reset is not run twice. The
  // flag has no reset because a requester sharing cfg_rst_n can raise cfg_req
  // again before this half leaves reset, and clearing it would then hang.
  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      request_armed <= 1'b0;
    end else if (!request_sample) begin
      request_armed <= 1'b1;
    end
  end

  assign request_start = request_armed & request_sample & ~request_flag & ~bridge_cfg_rst;

  // capture the access
  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      request_we <= cfg_we;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // raise and drop the request flag
  always_ff @(posedge cfg_clk) begin
    if (bridge_cfg_rst) begin
      request_flag <= 1'b0;
    end else if (request_start) begin
      request_flag <= 1'b1;
    end else if (ack_q && !request_sample) begin
      request_flag <= 1'b0;
    end
  end

  // synchronize the acknowledge flag
  qmux_sync #(.WIDTH(1)) ack_chain (
    .clk(cfg_clk),
    .d(ack_flag),
    .q(ack_sync)
  );

  // acknowledge with the held read data
  always_ff @(posedge cfg_clk) begin
    if (bridge_cfg_rst) begin
      ack_q <= 1'b0;
      cfg_rdata <= '0;
    end else if (request_flag && ack_sync && !ack_q) begin
      ack_q <= 1'b1;
      cfg_rdata <= read_hold;
    end else if (!request_flag && !ack_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign cfg_ack = ack_q & ~bridge_cfg_rst;

  // synchronize the request flag
  qmux_sync #(.WIDTH(1)) request_chain (
    .clk(clk),
    .d(request_flag),
    .q(request_sync)
  );

  // Core reset holds back a new access but leaves a started one to finish.
  // Until the core half has been reset after the cfg reset pin was last
  // seen low, the request synchronizer and the held fields may carry
  // power-up values, so no access is performed.
  assign access = request_sync & ~ack_flag & ~rst & bridge_core_ready;

  // show the synchronized request to the reset handover
  assign bridge_core_request = request_sync;

  // drive the register file
  assign reg_req = access;
  assign reg_we = request_we;
  assign reg_addr = request_addr;
  assign reg_wdata = request_wdata;

  // hold read data and set the acknowledge flag
  always_ff @(posedge clk) begin
    if (bridge_core_rst) begin
      ack_flag <= 1'b0;
      read_hold <= '0;
    end else if (access) begin
      ack_flag <= 1'b1;
      read_hold <= reg_rdata;
    end else if (!request_sync) begin
      ack_flag <= 1'b0;
    end
  end

endmodule
