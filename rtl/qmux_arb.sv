// Bank arbiters

module qmux_arb
  import qmux_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [LANES-1:0]                  req_valid,
  input  logic [LANES-1:0][2:0]             req_bank,
  input  logic [LANES-1:0][7:0]             req_row,
  input  logic [BANKS-1:0]                  claim,
  input  logic [LANES-1:0][LANES-1:0]       rank_above,
  input  logic [LANES-1:0][LANES-1:0]       rank_equal,
  output logic [LANES-1:0]                  grant,
  output logic [BANKS-1:0]                  issue_valid,
  output logic [BANKS-1:0][1:0]             issue_lane,
  output logic [BANKS-1:0][7:0]             issue_row
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic [LANES-1:0][LANES-1:0][BANKS-1:0] beats;
  logic [BANKS-1:0][LANES-1:0]            request;
  logic [BANKS-1:0][LANES-1:0]            win;

  // index of the pair i < j
  function automatic int pair_index(int i, int j);
    return i * LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // order of the rotation that puts lane last behind all others
  function automatic logic [PAIRS-1:0] order_after(int last);
    logic [PAIRS-1:0] order;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        order[pair_index(i, j)] = ((i - last - 1 + LANES) % LANES) < ((j - last - 1 + LANES) % LANES);
      end
    end
    return order;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0][1:0] code_terms;
    logic [1:0]            lane_code;
    logic [7:0]            row;
    logic [PAIRS-1:0]      order_next;

    // The round-robin order is kept as a precedence matrix in flops, so that the pointer adds no
    // depth to the request loop. Only pairs i < j are stored (lane i ahead of lane j among equals).
    logic [PAIRS-1:0]      order_q;

    // decode requests
    for (genvar i = 0; i < LANES; i++) begin : g_request
      assign request[b][i] = req_valid[i] && req_bank[i] == 3'(b) && !claim[b];
    end

    // precedence from registered rank and order bits
    for (genvar i = 0; i < LANES; i++) begin : g_row
      for (genvar j = 0; j < LANES; j++) begin : g_column
        if (i == j) begin : g_self
          assign beats[i][j][b] = 1'b0;
        end else if (i < j) begin : g_upper
          localparam int PAIR = pair_index(i, j);
          assign beats[i][j][b] = rank_above[i][j] || (rank_equal[i][j] && order_q[PAIR]);
        end else begin : g_lower
          localparam int PAIR = pair_index(j, i);
          assign beats[i][j][b] = rank_above[i][j] || (rank_equal[i][j] && !order_q[PAIR]);
        end
      end
    end

    // pick one winner
    for (genvar i = 0; i < LANES; i++) begin : g_win
      logic [LANES-1:0] clear;

      for (genvar j = 0; j < LANES; j++) begin : g_clear
        assign clear[j] = j == i || !request[b][j] || beats[i][j][b];
      end

      assign win[b][i] = request[b][i] && &clear;
      assign code_terms[i] = {2{win[b][i]}} & 2'(i);
    end

    // drive issue fields
    always_comb begin
      lane_code = 2'd0;
      row = 8'd0;
      order_next = '0;
      for (int i = 0; i < LANES; i++) begin
        lane_code = lane_code | code_terms[i];
        row = row | ({8{win[b][i]}} & req_row[i]);
        order_next = order_next | ({PAIRS{win[b][i]}} & order_after(i));
      end
    end

    assign issue_valid[b] = |win[b];
    assign issue_lane[b] = lane_code;
    assign issue_row[b] = row;

    // move the winner behind the other lanes
    always_ff @(posedge clk) begin
      if (rst) begin
        order_q <= order_after(LANES - 1);
      end else if (issue_valid[b]) begin
        order_q <= order_next;
      end
    end

    // check one lane per bank
    assert property (@(posedge clk) disable iff (rst) (win[b] & (win[b] - 1'b1)) == '0)
      else $error("bank %0d granted to more than one lane", b);
  end

  // Form each grant from the lanes on its own bank rather than by collecting the bank winners.
  // It duplicates the comparison but takes about two gates off the request loop.
  for (genvar i = 0; i < LANES; i++) begin : g_grant
    logic [LANES-1:0] clear;

    for (genvar j = 0; j < LANES; j++) begin : g_clear
      if (j == i) begin : g_self
        assign clear[j] = 1'b1;
      end else begin : g_other
        assign clear[j] = !(req_valid[j] && req_bank[j] == req_bank[i]) || beats[i][j][req_bank[i]];
      end
    end

    assign grant[i] = req_valid[i] && !claim[req_bank[i]] && &clear;
  end

  // check grants against the bank winners
  logic [LANES-1:0] winners;

  always_comb begin
    winners = '0;
    for (int b = 0; b < BANKS; b++) begin
      winners = winners | win[b];
    end
  end

  assert property (@(posedge clk) disable iff (rst) grant == winners)
    else $error("grant %b differs from the bank winners %b", grant, winners);

endmodule
