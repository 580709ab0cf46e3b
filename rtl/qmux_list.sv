// Scatter-gather list memory

module qmux_list #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [1:0]                 list_write_valid,
  input  logic [1:0][7:0]            list_write_row,
  input  logic [1:0][63:0]           list_write_data,
  input  logic [LANES-1:0]           req_valid,
  input  logic [LANES-1:0][8:0]      req_entry,
  input  logic [LANES-1:0]           req_slot,
  output logic [LANES-1:0]           req_grant,
  output logic [LANES-1:0]           rsp_valid,
  output logic [LANES-1:0]           rsp_slot,
  output logic [LANES-1:0][63:0]     rsp_data
);

  localparam int MACROS = 2;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic [MACROS-1:0][LANES-1:0] win;
  logic [MACROS-1:0]            tag_valid;
  logic [MACROS-1:0][1:0]       tag_lane;
  logic [MACROS-1:0]            tag_slot;
  logic [MACROS-1:0][63:0]      sram_rdata;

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

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [LANES-1:0]      request;
    logic [LANES-1:0][1:0] code_terms;
    logic [LANES-1:0][7:0] row_terms;
    logic [LANES-1:0]      slot_terms;
    logic                  read_valid;
    logic [1:0]            read_lane;
    logic                  read_slot;
    logic [7:0]            read_row;
    logic [PAIRS-1:0]      order_next;
    logic                  issue_read_q;
    logic                  issue_write_q;
    logic [1:0]            issue_lane_q;
    logic                  issue_slot_q;
    logic [7:0]            issue_row_q;
    logic [63:0]           issue_data_q;
    logic                  tag_valid_q;
    logic [1:0]            tag_lane_q;
    logic                  tag_slot_q;

    // Only pairs i < j of the round-robin order are stored (lane i ahead of lane j).
    logic [PAIRS-1:0]      order_q;

    // decode requests, DMA writes first
    for (genvar i = 0; i < LANES; i++) begin : g_request
      assign request[i] = req_valid[i] && req_entry[i][0] == 1'(m) && !list_write_valid[m];
    end

    // pick one lane in round robin
    for (genvar i = 0; i < LANES; i++) begin : g_win
      logic [LANES-1:0] clear;

      for (genvar j = 0; j < LANES; j++) begin : g_clear
        if (i == j) begin : g_self
          assign clear[j] = 1'b1;
        end else if (i < j) begin : g_upper
          localparam int PAIR = pair_index(i, j);
          assign clear[j] = !request[j] || order_q[PAIR];
        end else begin : g_lower
          localparam int PAIR = pair_index(j, i);
          assign clear[j] = !request[j] || !order_q[PAIR];
        end
      end

      assign win[m][i] = request[i] && &clear;
      assign code_terms[i] = {2{win[m][i]}} & 2'(i);
      assign row_terms[i] = {8{win[m][i]}} & req_entry[i][8:1];
      assign slot_terms[i] = win[m][i] && req_slot[i];
    end

    // form the read
    always_comb begin
      read_lane = 2'd0;
      read_slot = 1'b0;
      read_row = 8'd0;
      order_next = '0;
      for (int i = 0; i < LANES; i++) begin
        read_lane = read_lane | code_terms[i];
        read_slot = read_slot | slot_terms[i];
        read_row = read_row | row_terms[i];
        order_next = order_next | ({PAIRS{win[m][i]}} & order_after(i));
      end
    end

    assign read_valid = |win[m];

    always_ff @(posedge clk) begin
      if (rst) begin
        order_q <= order_after(LANES - 1);
      end else if (read_valid) begin
        order_q <= order_next;
      end
    end

    // register the write or the read
    always_ff @(posedge clk) begin
      if (rst) begin
        issue_read_q <= 1'b0;
        issue_write_q <= 1'b0;
        issue_lane_q <= 2'd0;
        issue_slot_q <= 1'b0;
      end else begin
        issue_read_q <= read_valid;
        issue_write_q <= list_write_valid[m];
        issue_lane_q <= read_lane;
        issue_slot_q <= read_slot;
      end
    end

    always_ff @(posedge clk) begin
      issue_row_q <= list_write_valid[m] ? list_write_row[m] : read_row;
      issue_data_q <= list_write_data[m];
    end

    // Keep the macro idle during reset, so that a list write at its pins in the first cycle of reset is dropped.
    qmux_sram_256x64 u_sram (
      .clk   (clk),
      .ce    ((issue_read_q | issue_write_q) & ~rst),
      .we    (issue_write_q),
      .addr  (issue_row_q),
      .wdata (issue_data_q),
      .rdata (sram_rdata[m])
    );

    // carry lane and slot beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid_q <= 1'b0;
        tag_lane_q <= 2'd0;
        tag_slot_q <= 1'b0;
      end else begin
        tag_valid_q <= issue_read_q;
        tag_lane_q <= issue_lane_q;
        tag_slot_q <= issue_slot_q;
      end
    end

    assign tag_valid[m] = tag_valid_q;
    assign tag_lane[m] = tag_lane_q;
    assign tag_slot[m] = tag_slot_q;
  end

  // collect grants
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      req_grant[i] = win[0][i] || win[1][i];
    end
  end

  // return each response to its lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [MACROS-1:0] match;
    logic              valid_q;
    logic              slot_q;
    logic [63:0]       data_q;

    for (genvar m = 0; m < MACROS; m++) begin : g_match
      assign match[m] = tag_valid[m] && tag_lane[m] == 2'(i);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        slot_q <= 1'b0;
      end else begin
        valid_q <= |match;
        slot_q <= (match[0] && tag_slot[0]) || (match[1] && tag_slot[1]);
      end
      data_q <= ({64{match[0]}} & sram_rdata[0]) | ({64{match[1]}} & sram_rdata[1]);
    end

    assign rsp_valid[i] = valid_q;
    assign rsp_slot[i] = slot_q;
    assign rsp_data[i] = data_q;
  end

endmodule
