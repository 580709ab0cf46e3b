// Register file

module qmux_regs
  import qmux_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_req,
  input  logic              reg_we,
  // Byte address bits [1:0] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,

  input  logic              desc_error,
  input  logic              dma_error,
  input  logic              grant_accepted,
  input  logic [LANES-1:0]  lane_busy,
  input  logic [LANES-1:0]  block_done,
  input  logic [LANES-1:0]  truncated,
  output logic [LANES-1:0]  lane_enable
);

  logic [5:0]             word_addr;
  logic                   write;
  logic                   ctrl_write;
  logic                   status_write;
  logic                   scratch_write;
  logic                   desc_error_status;
  logic                   dma_error_status;
  logic [31:0]            grant_count;
  logic [31:0]            scratch;
  logic [LANES-1:0][31:0] block_count;
  logic [LANES-1:0][31:0] trunc_count;

  // decode writes
  assign word_addr = reg_addr[7:2];
  assign write = reg_req & reg_we;
  assign ctrl_write = write & (word_addr == REG_CTRL[7:2]);
  assign status_write = write & (word_addr == REG_STATUS[7:2]);
  assign scratch_write = write & (word_addr == REG_SCRATCH[7:2]);

  // lane enables
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '1;
    end else if (ctrl_write) begin
      lane_enable <= reg_wdata[LANES-1:0];
    end
  end

  // Give a new event priority over a same-cycle clear, to avoid losing it.
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_error_status <= 1'b0;
      dma_error_status <= 1'b0;
    end else begin
      desc_error_status <= desc_error | (desc_error_status & ~(status_write & reg_wdata[0]));
      dma_error_status <= dma_error | (dma_error_status & ~(status_write & reg_wdata[1]));
    end
  end

  // scratch
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= reg_wdata;
    end
  end

  // count accepted descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_count <= '0;
    end else if (grant_accepted) begin
      grant_count <= grant_count + 32'd1;
    end
  end

  // count blocks and truncations per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_counters
    always_ff @(posedge clk) begin
      if (rst) begin
        block_count[lane] <= '0;
      end else if (block_done[lane]) begin
        block_count[lane] <= block_count[lane] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        trunc_count[lane] <= '0;
      end else if (truncated[lane]) begin
        trunc_count[lane] <= trunc_count[lane] + 32'd1;
      end
    end
  end

  // select read data
  always_comb begin
    reg_rdata = '0;
    case (word_addr)
      REG_ID[7:2]: reg_rdata = {ID_CODE, ID_REVISION, 8'(LANES)};
      REG_CTRL[7:2]: reg_rdata[LANES-1:0] = lane_enable;
      REG_STATUS[7:2]: reg_rdata[1:0] = {dma_error_status, desc_error_status};
      REG_LANE_BUSY[7:2]: reg_rdata[LANES-1:0] = lane_busy;
      REG_GRANTS[7:2]: reg_rdata = grant_count;
      REG_SCRATCH[7:2]: reg_rdata = scratch;
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (word_addr == REG_BLOCKS[7:2] + 6'(lane)) begin
            reg_rdata = block_count[lane];
          end
          if (word_addr == REG_TRUNC[7:2] + 6'(lane)) begin
            reg_rdata = trunc_count[lane];
          end
        end
      end
    endcase
  end

endmodule
