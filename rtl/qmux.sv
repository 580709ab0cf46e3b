// Quetzal-MUX top

module qmux
  import qmux_pkg::*;
#(
  parameter int LANES = 3
) (
  // clocks and resets
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  // register port
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // grant intake
  input  logic          grant_valid,
  input  logic [127:0]  grant_desc,
  output logic          grant_ready,

  // DMA
  input  logic          dma_valid,
  input  logic [10:0]   dma_addr,
  input  logic [255:0]  dma_data,
  output logic          dma_ready,

  // encoder link 0
  input  logic          enc0_ready,
  output logic          enc0_valid,
  output logic [127:0]  enc0_data,
  output logic          enc0_sop,
  output logic          enc0_eop,
  output logic [4:0]    enc0_bytes,
  output logic [22:0]   enc0_tag,

  // encoder link 1
  input  logic          enc1_ready,
  output logic          enc1_valid,
  output logic [127:0]  enc1_data,
  output logic          enc1_sop,
  output logic          enc1_eop,
  output logic [4:0]    enc1_bytes,
  output logic [22:0]   enc1_tag,

  // encoder link 2
  input  logic          enc2_ready,
  output logic          enc2_valid,
  output logic [127:0]  enc2_data,
  output logic          enc2_sop,
  output logic          enc2_eop,
  output logic [4:0]    enc2_bytes,
  output logic [22:0]   enc2_tag
);

  // Ports are built for three encoder links, the lane count set from the
  // first cell count. A design with more lanes needs more link ports.
  localparam int LINKS = 3;

  // resets
  logic             core_rst;
  logic [LANES+1:0] port_rst;
  logic             bridge_core_rst;
  logic             bridge_core_ready;
  logic             bridge_core_request;
  logic             bridge_cfg_rst;

  qmux_reset_sync #(
    .PORTS (LANES + 2)
  ) u_reset_sync (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst        (core_rst),
    .port_rst        (port_rst),
    .bridge_core_request (bridge_core_request),
    .bridge_core_rst     (bridge_core_rst),
    .bridge_core_ready   (bridge_core_ready),
    .bridge_cfg_rst      (bridge_cfg_rst)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // register bridge and file
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  qmux_cfg_bridge u_cfg_bridge (
    .cfg_clk         (cfg_clk),
    .bridge_cfg_rst  (bridge_cfg_rst),
    .clk             (core_clk),
    .bridge_core_rst   (bridge_core_rst),
    .bridge_core_ready (bridge_core_ready),
    .bridge_core_request (bridge_core_request),
    .rst             (core_rst),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  logic                         desc_error;
  logic                         dma_error;
  logic                         grant_accepted;
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             block_done;
  logic [LANES-1:0]             truncated;
  logic [LANES-1:0]             lane_enable;

  qmux_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .desc_error     (desc_error),
    .dma_error      (dma_error),
    .grant_accepted (grant_accepted),
    .lane_busy      (lane_busy),
    .block_done     (block_done),
    .truncated      (truncated),
    .lane_enable    (lane_enable)
  );

  // grant intake
  logic [LANES-1:0]            lane_free;
  logic [LANES-1:0]            dispatch;
  logic [17:0]                 dispatch_tbs;
  logic [8:0]                  dispatch_pointer;
  logic [8:0]                  dispatch_length;
  logic [22:0]                 dispatch_tag;
  logic [LANES-1:0][LANES-1:0] rank_above;
  logic [LANES-1:0][LANES-1:0] rank_equal;

  qmux_grant #(
    .LANES (LANES)
  ) u_grant (
    .clk              (core_clk),
    .rst              (core_rst),
    .port_rst         (port_rst[0]),
    .grant_valid      (grant_valid),
    .grant_desc       (grant_desc),
    .grant_ready      (grant_ready),
    .lane_enable      (lane_enable),
    .lane_free        (lane_free),
    .dispatch         (dispatch),
    .dispatch_tbs     (dispatch_tbs),
    .dispatch_pointer (dispatch_pointer),
    .dispatch_length  (dispatch_length),
    .dispatch_tag     (dispatch_tag),
    .rank_above       (rank_above),
    .rank_equal       (rank_equal),
    .desc_error       (desc_error),
    .grant_accepted   (grant_accepted)
  );

  // DMA intake
  logic [BANKS-1:0]        claim;
  logic [BANKS-1:0][7:0]   write_row;
  logic [BANKS-1:0][127:0] write_data;
  logic [1:0]              list_write_valid;
  logic [1:0][7:0]         list_write_row;
  logic [1:0][63:0]        list_write_data;

  qmux_dma u_dma (
    .clk             (core_clk),
    .rst             (core_rst),
    .port_rst        (port_rst[1]),
    .scan_en         (scan_en),
    .dma_valid       (dma_valid),
    .dma_addr        (dma_addr),
    .dma_data        (dma_data),
    .dma_ready       (dma_ready),
    .claim           (claim),
    .write_row       (write_row),
    .write_data      (write_data),
    .list_write_valid(list_write_valid),
    .list_write_row  (list_write_row),
    .list_write_data (list_write_data),
    .dma_error       (dma_error)
  );

  // list memory
  logic [LANES-1:0]        list_req_valid;
  logic [LANES-1:0][8:0]   list_req_entry;
  logic [LANES-1:0]        list_req_slot;
  logic [LANES-1:0]        list_req_grant;
  logic [LANES-1:0]        list_rsp_valid;
  logic [LANES-1:0]        list_rsp_slot;
  logic [LANES-1:0][63:0]  list_rsp_data;

  qmux_list #(
    .LANES (LANES)
  ) u_list (
    .clk              (core_clk),
    .rst              (core_rst),
    .list_write_valid (list_write_valid),
    .list_write_row   (list_write_row),
    .list_write_data  (list_write_data),
    .req_valid        (list_req_valid),
    .req_entry        (list_req_entry),
    .req_slot         (list_req_slot),
    .req_grant        (list_req_grant),
    .rsp_valid        (list_rsp_valid),
    .rsp_slot         (list_rsp_slot),
    .rsp_data         (list_rsp_data)
  );

  // bank arbiters
  logic [LANES-1:0]        bank_req_valid;
  logic [LANES-1:0][2:0]   bank_req_bank;
  logic [LANES-1:0][7:0]   bank_req_row;
  logic [LANES-1:0]        bank_grant;
  logic [BANKS-1:0]        issue_valid;
  logic [BANKS-1:0][1:0]   issue_lane;
  logic [BANKS-1:0][7:0]   issue_row;

  qmux_arb #(
    .LANES (LANES)
  ) u_arb (
    .clk         (core_clk),
    .rst         (core_rst),
    .req_valid   (bank_req_valid),
    .req_bank    (bank_req_bank),
    .req_row     (bank_req_row),
    .claim       (claim),
    .rank_above  (rank_above),
    .rank_equal  (rank_equal),
    .grant       (bank_grant),
    .issue_valid (issue_valid),
    .issue_lane  (issue_lane),
    .issue_row   (issue_row)
  );

  // banks
  logic [BANKS-1:0]        read_valid;
  logic [BANKS-1:0][1:0]   read_lane;
  logic [BANKS-1:0][127:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    qmux_bank u_bank (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .issue_valid (issue_valid[bank]),
      .issue_lane  (issue_lane[bank]),
      .issue_row   (issue_row[bank]),
      .write_valid (claim[bank]),
      .write_row   (write_row[bank]),
      .write_data  (write_data[bank]),
      .read_valid  (read_valid[bank]),
      .read_lane   (read_lane[bank]),
      .read_data   (read_data[bank])
    );
  end

  // read crossbar
  logic [LANES-1:0]         word_valid;
  logic [LANES-1:0][127:0]  word_data;

  qmux_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_lane  (read_lane),
    .read_data  (read_data),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  // lanes
  logic [LANES-1:0]         step_valid;
  logic [LANES-1:0]         step_first;
  logic [LANES-1:0]         step_last;
  logic [LANES-1:0]         step_has_word;
  logic [LANES-1:0][3:0]    step_offset;
  logic [LANES-1:0][4:0]    step_data_bytes;
  logic [LANES-1:0][1:0]    step_header_bytes;
  logic [LANES-1:0][23:0]   step_header;
  logic [LANES-1:0][22:0]   step_tag;
  logic [LANES-1:0]         step_pulse;
  logic [LANES-1:0]         beat_pulse;
  logic [LANES-1:0]         walker_busy;
  logic [LANES-1:0]         packer_busy;
  logic [LANES-1:0]         credits_full;
  logic [LANES-1:0]         lane_idle_q;

  logic [LINKS-1:0]         enc_ready;
  logic [LINKS-1:0]         enc_valid;
  logic [LINKS-1:0][127:0]  enc_data;
  logic [LINKS-1:0]         enc_sop;
  logic [LINKS-1:0]         enc_eop;
  logic [LINKS-1:0][4:0]    enc_bytes;
  logic [LINKS-1:0][22:0]   enc_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    qmux_walker #(
      .LANE (lane)
    ) u_walker (
      .clk               (core_clk),
      .rst               (core_rst),
      .dispatch          (dispatch[lane]),
      .dispatch_tbs      (dispatch_tbs),
      .dispatch_pointer  (dispatch_pointer),
      .dispatch_length   (dispatch_length),
      .dispatch_tag      (dispatch_tag),
      .lane_free         (lane_free[lane]),
      .list_req_valid    (list_req_valid[lane]),
      .list_req_entry    (list_req_entry[lane]),
      .list_req_slot     (list_req_slot[lane]),
      .list_req_grant    (list_req_grant[lane]),
      .list_rsp_valid    (list_rsp_valid[lane]),
      .list_rsp_slot     (list_rsp_slot[lane]),
      .list_rsp_data     (list_rsp_data[lane]),
      .bank_req_valid    (bank_req_valid[lane]),
      .bank_req_bank     (bank_req_bank[lane]),
      .bank_req_row      (bank_req_row[lane]),
      .bank_grant        (bank_grant[lane]),
      .step_valid        (step_valid[lane]),
      .step_first        (step_first[lane]),
      .step_last         (step_last[lane]),
      .step_has_word     (step_has_word[lane]),
      .step_offset       (step_offset[lane]),
      .step_data_bytes   (step_data_bytes[lane]),
      .step_header_bytes (step_header_bytes[lane]),
      .step_header       (step_header[lane]),
      .step_tag          (step_tag[lane]),
      .step_pulse        (step_pulse[lane]),
      .beat_pulse        (beat_pulse[lane]),
      .truncated         (truncated[lane]),
      .busy              (walker_busy[lane]),
      .credits_full      (credits_full[lane])
    );

    qmux_packer u_packer (
      .clk               (core_clk),
      .rst               (core_rst),
      .port_rst          (port_rst[lane + 2]),
      .scan_en           (scan_en),
      .step_valid        (step_valid[lane]),
      .step_first        (step_first[lane]),
      .step_last         (step_last[lane]),
      .step_has_word     (step_has_word[lane]),
      .step_offset       (step_offset[lane]),
      .step_data_bytes   (step_data_bytes[lane]),
      .step_header_bytes (step_header_bytes[lane]),
      .step_header       (step_header[lane]),
      .step_tag          (step_tag[lane]),
      .word_valid        (word_valid[lane]),
      .word_data         (word_data[lane]),
      .step_pulse        (step_pulse[lane]),
      .beat_pulse        (beat_pulse[lane]),
      .block_done        (block_done[lane]),
      .enc_ready         (enc_ready[lane]),
      .enc_valid         (enc_valid[lane]),
      .enc_data          (enc_data[lane]),
      .enc_sop           (enc_sop[lane]),
      .enc_eop           (enc_eop[lane]),
      .enc_bytes         (enc_bytes[lane]),
      .enc_tag           (enc_tag[lane]),
      .busy              (packer_busy[lane])
    );

    assign lane_busy[lane] = walker_busy[lane] | packer_busy[lane];

    // check that an idle lane with an empty packer holds full credit
    always_ff @(posedge core_clk) begin
      lane_idle_q[lane] <= !lane_busy[lane];
    end

    assert property (@(posedge core_clk) disable iff (core_rst) lane_idle_q[lane] && !lane_busy[lane] |-> credits_full[lane])
      else $error("lane %0d idle without full credit", lane);
  end

  // absent lanes drive nothing
  for (genvar lane = LANES; lane < LINKS; lane++) begin : g_absent
    assign enc_valid[lane] = 1'b0;
    assign enc_data[lane] = '0;
    assign enc_sop[lane] = 1'b0;
    assign enc_eop[lane] = 1'b0;
    assign enc_bytes[lane] = '0;
    assign enc_tag[lane] = '0;
  end

  // encoder link ports
  assign enc_ready = {enc2_ready, enc1_ready, enc0_ready};

  assign enc0_valid = enc_valid[0];
  assign enc0_data = enc_data[0];
  assign enc0_sop = enc_sop[0];
  assign enc0_eop = enc_eop[0];
  assign enc0_bytes = enc_bytes[0];
  assign enc0_tag = enc_tag[0];

  assign enc1_valid = enc_valid[1];
  assign enc1_data = enc_data[1];
  assign enc1_sop = enc_sop[1];
  assign enc1_eop = enc_eop[1];
  assign enc1_bytes = enc_bytes[1];
  assign enc1_tag = enc_tag[1];

  assign enc2_valid = enc_valid[2];
  assign enc2_data = enc_data[2];
  assign enc2_sop = enc_sop[2];
  assign enc2_eop = enc_eop[2];
  assign enc2_bytes = enc_bytes[2];
  assign enc2_tag = enc_tag[2];

endmodule
