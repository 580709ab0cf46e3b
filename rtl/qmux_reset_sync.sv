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
  output logic             bridge_core_rst,
  output logic             bridge_cfg_rst
);

  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic cfg_rst_sync;
  logic bridge_reset_request;
  logic bridge_core_rst_cfg;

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

  // Hold the core-half reset request until the core half shows it, so that
  // a short cfg reset is never missed by a slow core clock. Raise no new
  // request while the last one is still seen, because a stale answer would
  // end it at once. A cfg reset in that window finds the core half idle.
  always_ff @(posedge cfg_clk) begin
    if (bridge_core_rst_cfg) begin
      bridge_reset_request <= bridge_reset_request & cfg_rst_sync;
    end else begin
      bridge_reset_request <= bridge_reset_request | cfg_rst_sync;
    end
  end

  // carry the request into core clock
  qmux_sync #(.WIDTH(1)) bridge_core_chain (
    .clk(core_clk),
    .d(bridge_reset_request),
    .q(bridge_core_rst)
  );

  // return the core-half reset to cfg clock
  qmux_sync #(.WIDTH(1)) bridge_cfg_chain (
    .clk(cfg_clk),
    .d(bridge_core_rst),
    .q(bridge_core_rst_cfg)
  );

  // Keep the cfg half in reset until the core half has left it.
  assign bridge_cfg_rst = cfg_rst_sync | bridge_reset_request | bridge_core_rst_cfg;

endmodule
