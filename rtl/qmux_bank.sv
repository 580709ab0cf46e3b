// PDU buffer bank

module qmux_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [1:0]   issue_lane,
  input  logic [7:0]   issue_row,
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic         read_valid,
  output logic [1:0]   read_lane,
  output logic [127:0] read_data
);

  logic         issue_read_q;
  logic         issue_write_q;
  logic [1:0]   issue_lane_q;
  logic [7:0]   issue_row_q;
  logic [127:0] issue_data_q;
  logic         tag_valid_q;
  logic [1:0]   tag_lane_q;
  logic [127:0] sram_rdata;
  logic         write_clk;
  logic         read_clk;

  // register the read or the DMA write
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read_q <= 1'b0;
      issue_write_q <= 1'b0;
      issue_lane_q <= 2'd0;
    end else begin
      issue_read_q <= issue_valid;
      issue_write_q <= write_valid;
      issue_lane_q <= issue_valid ? issue_lane : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    issue_row_q <= write_valid ? write_row : issue_row;
  end

  qmux_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    issue_data_q <= write_data;
  end

  // Keep the macro idle during reset, so that a DMA write at its pins in the first cycle of reset is dropped with the rest.
  qmux_sram_256x128 u_sram (
    .clk   (clk),
    .ce    ((issue_read_q | issue_write_q) & ~rst),
    .we    (issue_write_q),
    .addr  (issue_row_q),
    .wdata (issue_data_q),
    .rdata (sram_rdata)
  );

  // carry the lane tag beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 1'b0;
      tag_lane_q <= 2'd0;
      read_valid <= 1'b0;
      read_lane <= 2'd0;
    end else begin
      tag_valid_q <= issue_read_q;
      tag_lane_q <= issue_lane_q;
      read_valid <= tag_valid_q;
      read_lane <= tag_lane_q;
    end
  end

  // capture read data
  qmux_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (tag_valid_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

  // check that the DMA claim kept reads away
  assert property (@(posedge clk) disable iff (rst) !(issue_valid && write_valid))
    else $error("read issued to a bank claimed by a DMA write");

endmodule
