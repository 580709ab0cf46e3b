// Reset synchronizers

module qmux_reset_sync #(
  parameter int PORTS = 5
) (
  input  logic             core_clk,
  input  logic             cfg_clk,
  input  logic             core_rst_n,
  input  logic             cfg_rst_n,
  output logic             core_rst,
  output logic [PORTS-1:0] port_rst,
  input  logic             bridge_core_request,
  output logic             bridge_core_rst,
  output logic             bridge_core_ready,
  output logic             bridge_cfg_rst
);

  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic cfg_rst_sync;
  logic cfg_rst_n_core;
  logic bridge_reset_request;
  logic bridge_reset_again;
  logic bridge_core_done;
  logic bridge_core_done_cfg;

  // synchronize core reset
  qmux_sync #(.WIDTH(1)) core_chain (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  // Register the synchronized reset once more before it is spread. Each
  // handshake output gets its own copy, placed at its pins, because one net
  // cannot reach both die edges within the output budgets. The keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n_sync;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    (* keep *)
    always_ff @(posedge core_clk) begin
      port_rst[port] <= ~core_rst_n_sync;
    end
  end

  // synchronize cfg reset
  qmux_sync #(.WIDTH(1)) cfg_chain (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_sync)
  );

  assign cfg_rst_sync = ~cfg_rst_n_sync;

  // Hold the core-half reset request until the core half answers it, so
  // that a short cfg reset is never missed by a slow core clock. Raise no
  // new request while an answer is seen, because it can be stale and would
  // end the request at once; remember a cfg reset seen then and raise the
  // request again once the answer has gone. The request, its memory and the
  // answer's synchronizer have no reset, so at power-up this also replaces
  // whatever they hold by a full handover.
  always_ff @(posedge cfg_clk) begin
    if (bridge_core_done_cfg) begin
      bridge_reset_request <= bridge_reset_request & cfg_rst_sync;
      bridge_reset_again <= bridge_reset_again | cfg_rst_sync;
    end else begin
      bridge_reset_request <= bridge_reset_request | cfg_rst_sync | bridge_reset_again;
      bridge_reset_again <= 1'b0;
    end
  end

  // carry the request into core clock
  qmux_sync #(.WIDTH(1)) bridge_core_chain (
    .clk(core_clk),
    .d(bridge_reset_request),
    .q(bridge_core_rst)
  );

  // see the cfg reset pin in core clock
  qmux_sync #(.WIDTH(1)) cfg_core_chain (
    .clk(core_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_core)
  );

  // Answer the request only once the core half is in reset, sees the cfg
  // reset pin high and sees no request from the cfg half, so that the answer
  // follows the last cfg reset and the reset of the cfg half. Hold the
  // answer until the core half leaves reset, so that the cfg half leaves
  // reset after it.
  logic bridge_core_clean;

  assign bridge_core_clean = bridge_core_rst & cfg_rst_n_core & ~bridge_core_request;

  always_ff @(posedge core_clk) begin
    bridge_core_done <= bridge_core_rst & (bridge_core_done | bridge_core_clean);
  end

  // The core half may perform accesses only after such a reset. While both
  // domains are in reset, as at power-up, the cfg half's flops and the
  // request synchronizer may hold what they held at power-up, so a core
  // reset that sees the cfg reset pin low clears the flag. A reset of one
  // domain alone leaves it as it is, because the cfg half's flops then
  // hold a real request or none.
  always_ff @(posedge core_clk) begin
    bridge_core_ready <= ~(core_rst & ~cfg_rst_n_core) & (bridge_core_ready | bridge_core_clean);
  end

  // return the answer to cfg clock
  qmux_sync #(.WIDTH(1)) bridge_cfg_chain (
    .clk(cfg_clk),
    .d(bridge_core_done),
    .q(bridge_core_done_cfg)
  );

  // Keep the cfg half in reset until the core half has left it, and through
  // a request that waits for a stale answer to go.
  assign bridge_cfg_rst = cfg_rst_sync | bridge_reset_request | bridge_reset_again | bridge_core_done_cfg;

endmodule
