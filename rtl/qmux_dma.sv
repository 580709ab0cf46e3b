// DMA intake

module qmux_dma
  import qmux_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_rst,
  input  logic                      scan_en,
  input  logic                      dma_valid,
  input  logic [10:0]               dma_addr,
  input  logic [255:0]              dma_data,
  output logic                      dma_ready,
  output logic [BANKS-1:0]          claim,
  output logic [BANKS-1:0][7:0]     write_row,
  output logic [BANKS-1:0][127:0]   write_data,
  output logic [1:0]                list_write_valid,
  output logic [1:0][7:0]           list_write_row,
  output logic [1:0][63:0]          list_write_data,
  output logic                      dma_error
);

  localparam int PAIRS = BANKS / 2;

  logic             ready_q;
  logic             accept;
  logic             input_valid_q;
  logic             input_second_q;
  logic [10:0]      input_addr_q;
  logic [255:0]     input_data_q;
  logic             input_clk;
  logic             list_bad;
  logic             list_load;
  logic             list_clk;
  logic [7:0]       list_row_q;
  logic [1:0][63:0] list_data_q;

  // accept a beat
  assign dma_ready = ready_q & ~port_rst;
  assign accept = dma_valid & dma_ready;

  // Drop ready for the cycle after a list beat, because its four entries take two writes per list macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      input_valid_q <= 1'b0;
      input_second_q <= 1'b0;
    end else begin
      ready_q <= !(accept && dma_addr[10]);
      input_valid_q <= accept;
      input_second_q <= input_valid_q && input_addr_q[10];
    end
  end

  // register the beat at the west edge
  qmux_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_addr_q <= dma_addr;
    input_data_q <= dma_data;
  end

  // flag a list beat outside the list
  assign list_bad = input_addr_q[9:7] != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_error <= 1'b0;
    end else begin
      dma_error <= input_valid_q && input_addr_q[10] && list_bad;
    end
  end

  // stage PDU words per bank pair and claim both banks
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic         stage_load;
    logic         claim_q;
    logic         stage_clk;
    logic [7:0]   stage_row_q;
    logic [255:0] stage_data_q;

    assign stage_load = input_valid_q && !input_addr_q[10] && input_addr_q[1:0] == 2'(p);

    always_ff @(posedge clk) begin
      if (rst) begin
        claim_q <= 1'b0;
      end else begin
        claim_q <= stage_load;
      end
    end

    assign claim[2 * p] = claim_q;
    assign claim[2 * p + 1] = claim_q;

    qmux_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_row_q <= input_addr_q[9:2];
      stage_data_q <= input_data_q;
    end

    assign write_row[2 * p] = stage_row_q;
    assign write_row[2 * p + 1] = stage_row_q;
    assign write_data[2 * p] = stage_data_q[127:0];
    assign write_data[2 * p + 1] = stage_data_q[255:128];
  end

  // stage list entries, the even row first
  assign list_load = (input_valid_q || input_second_q) && input_addr_q[10] && !list_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_write_valid <= 2'b00;
    end else begin
      list_write_valid <= {2{list_load}};
    end
  end

  qmux_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_row_q <= {input_addr_q[6:0], input_second_q};
    list_data_q[0] <= input_second_q ? input_data_q[191:128] : input_data_q[63:0];
    list_data_q[1] <= input_second_q ? input_data_q[255:192] : input_data_q[127:64];
  end

  assign list_write_row[0] = list_row_q;
  assign list_write_row[1] = list_row_q;
  assign list_write_data = list_data_q;

endmodule
