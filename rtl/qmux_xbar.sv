// Read crossbar

module qmux_xbar
  import qmux_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [BANKS-1:0]             read_valid,
  input  logic [BANKS-1:0][1:0]        read_lane,
  input  logic [BANKS-1:0][127:0]      read_data,
  output logic [LANES-1:0]             word_valid,
  output logic [LANES-1:0][127:0]      word_data
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0] match;
    logic [127:0]     selected;
    logic             valid_q;
    logic [127:0]     word_q;
    logic             lane_clk;

    // match banks by valid bit and lane tag
    for (genvar b = 0; b < BANKS; b++) begin : g_match
      assign match[b] = read_valid[b] && read_lane[b] == 2'(lane);
    end

    // select the matching word
    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | ({128{match[b]}} & read_data[b]);
      end
    end

    // register the word
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= |match;
      end
    end

    qmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (|match),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word_q <= selected;
    end

    assign word_valid[lane] = valid_q;
    assign word_data[lane] = word_q;

    // check for one bank per lane
    assert property (@(posedge clk) disable iff (rst) (match & (match - 1'b1)) == '0)
      else $error("lane %0d matched more than one bank", lane);
  end

endmodule
