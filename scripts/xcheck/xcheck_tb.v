// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 0.4715;
  localparam real CFG_HALF = 2.5;
  localparam real CORE_RELEASE = 40.3;
  localparam real CFG_RELEASE = 41.1;
  localparam real RUN_END = 141.1;

  // The synchronized reset is asserted after the second rising edge, and
  // the outputs are held to known values from the second edge after that.
  localparam integer FIRST_CHECKED_EDGE = 4;
  localparam integer LINKS = 3;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  reg cfg_req = 1'b0;
  reg cfg_we = 1'b0;
  reg [7:0] cfg_addr = 8'd0;
  reg [31:0] cfg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  reg grant_valid = 1'b0;
  reg [127:0] grant_desc = 128'd0;
  reg dma_valid = 1'b0;
  reg [10:0] dma_addr = 11'd0;
  reg [255:0] dma_data = 256'd0;
  reg [LINKS-1:0] enc_ready = {LINKS{1'b1}};

  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;
  wire grant_ready;
  wire dma_ready;
  wire [LINKS-1:0] enc_valid;
  wire [LINKS-1:0] enc_sop;
  wire [LINKS-1:0] enc_eop;
  wire [127:0] enc_data [0:LINKS-1];
  wire [4:0] enc_bytes [0:LINKS-1];
  wire [22:0] enc_tag [0:LINKS-1];

  qmux dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .grant_valid (grant_valid),
    .grant_desc  (grant_desc),
    .grant_ready (grant_ready),
    .dma_valid   (dma_valid),
    .dma_addr    (dma_addr),
    .dma_data    (dma_data),
    .dma_ready   (dma_ready),
    .enc0_ready  (enc_ready[0]),
    .enc0_valid  (enc_valid[0]),
    .enc0_data   (enc_data[0]),
    .enc0_sop    (enc_sop[0]),
    .enc0_eop    (enc_eop[0]),
    .enc0_bytes  (enc_bytes[0]),
    .enc0_tag    (enc_tag[0]),
    .enc1_ready  (enc_ready[1]),
    .enc1_valid  (enc_valid[1]),
    .enc1_data   (enc_data[1]),
    .enc1_sop    (enc_sop[1]),
    .enc1_eop    (enc_eop[1]),
    .enc1_bytes  (enc_bytes[1]),
    .enc1_tag    (enc_tag[1]),
    .enc2_ready  (enc_ready[2]),
    .enc2_valid  (enc_valid[2]),
    .enc2_data   (enc_data[2]),
    .enc2_sop    (enc_sop[2]),
    .enc2_eop    (enc_eop[2]),
    .enc2_bytes  (enc_bytes[2]),
    .enc2_tag    (enc_tag[2])
  );

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #0.7;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // resets
  integer core_edges = 0;
  integer cfg_edges = 0;
  integer core_edges_at_release = 0;
  integer cfg_edges_at_release = 0;

  always @(posedge core_clk) core_edges = core_edges + 1;
  always @(posedge cfg_clk) cfg_edges = cfg_edges + 1;

  initial begin
    #(CORE_RELEASE);
    core_edges_at_release = core_edges;
    core_rst_n = 1'b1;
    $display("xcheck: %0.3f ns core_rst_n released after %0d core_clk edges", $realtime, core_edges);
  end

  initial begin
    #(CFG_RELEASE);
    cfg_edges_at_release = cfg_edges;
    cfg_rst_n = 1'b1;
    $display("xcheck: %0.3f ns cfg_rst_n released after %0d cfg_clk edges", $realtime, cfg_edges);
  end

  // Sample on the falling edge of the output's own clock, because the
  // outputs change in zero time at the rising edge.
  wire [3*LINKS+1:0] core_controls = {enc_eop, enc_sop, enc_valid, dma_ready, grant_ready};
  integer core_unknown [0:3*LINKS+1];
  integer core_first [0:3*LINKS+1];
  integer cfg_unknown = 0;
  integer cfg_first = -1;
  integer core_samples = 0;
  integer cfg_samples = 0;
  integer index;

  function [8*16-1:0] control_name(input integer bit_index);
    begin
      case (bit_index)
        0: control_name = "grant_ready";
        1: control_name = "dma_ready";
        default: control_name = "";
      endcase
      if (bit_index >= 2) begin
        case ((bit_index - 2) / LINKS)
          0: control_name = "valid";
          1: control_name = "sop";
          default: control_name = "eop";
        endcase
      end
    end
  endfunction

  initial begin
    for (index = 0; index < 3 * LINKS + 2; index = index + 1) begin
      core_unknown[index] = 0;
      core_first[index] = -1;
    end
  end

  always @(negedge core_clk) begin
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      core_samples = core_samples + 1;
      for (index = 0; index < 3 * LINKS + 2; index = index + 1) begin
        if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1) begin
          if (core_unknown[index] == 0) begin
            core_first[index] = core_edges;
            if (index < 2)
              $display("xcheck: %0.3f ns %0s is %b after core_clk edge %0d", $realtime,
                       control_name(index), core_controls[index], core_edges);
            else
              $display("xcheck: %0.3f ns enc%0d_%0s is %b after core_clk edge %0d", $realtime,
                       (index - 2) % LINKS, control_name(index), core_controls[index], core_edges);
          end
          core_unknown[index] = core_unknown[index] + 1;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= FIRST_CHECKED_EDGE) begin
      cfg_samples = cfg_samples + 1;
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        if (cfg_unknown == 0) begin
          cfg_first = cfg_edges;
          $display("xcheck: %0.3f ns cfg_ack is %b after cfg_clk edge %0d", $realtime, cfg_ack, cfg_edges);
        end
        cfg_unknown = cfg_unknown + 1;
      end
    end
  end

  // count unknown bits of a data output
  function integer unknown_bits(input [255:0] value, input integer width);
    integer position;
    begin
      unknown_bits = 0;
      for (position = 0; position < width; position = position + 1)
        if (value[position] !== 1'b0 && value[position] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  task report_data(input [8*24-1:0] moment);
    integer link;
    begin
      $display("xcheck: data outputs %0s, unknown bits:", moment);
      $display("xcheck:   cfg_rdata %0d of 32, scan_out %0d of 8",
               unknown_bits(cfg_rdata, 32), unknown_bits(scan_out, 8));
      for (link = 0; link < LINKS; link = link + 1)
        $display("xcheck:   enc%0d_data %0d of 128, enc%0d_bytes %0d of 5, enc%0d_tag %0d of 23",
                 link, unknown_bits(enc_data[link], 128), link, unknown_bits(enc_bytes[link], 5),
                 link, unknown_bits(enc_tag[link], 23));
    end
  endtask

  // run and judge
  integer failures;
  integer unknown_at_start;

  initial begin
    $display("xcheck: both resets low, scan_en 0, inputs known, every flop starts unknown");

    #0.1;
    unknown_at_start = 0;
    for (index = 0; index < 3 * LINKS + 2; index = index + 1)
      if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1)
        unknown_at_start = unknown_at_start + 1;
    if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
      unknown_at_start = unknown_at_start + 1;
    $display("xcheck: %0d of %0d control outputs unknown before the resets act", unknown_at_start, 3 * LINKS + 3);

    #(CORE_RELEASE - 0.2);
    report_data("in reset");

    #(RUN_END - CORE_RELEASE + 0.1);
    report_data("at the end");
    $display("xcheck: control outputs sampled %0d times on core_clk (%0d after release) and %0d times on cfg_clk (%0d after release)",
             core_samples, core_edges - core_edges_at_release, cfg_samples, cfg_edges - cfg_edges_at_release);

    failures = 0;
    for (index = 0; index < 3 * LINKS + 2; index = index + 1)
      if (core_unknown[index] != 0)
        failures = failures + 1;
    if (cfg_unknown != 0)
      failures = failures + 1;

    if (core_samples == 0 || cfg_samples == 0) begin
      $display("xcheck: no samples taken");
      $display("XCHECK FAIL");
    end else if (failures != 0) begin
      for (index = 0; index < 3 * LINKS + 2; index = index + 1)
        if (core_unknown[index] != 0) begin
          if (index < 2)
            $display("xcheck: %0s unknown in %0d samples from core_clk edge %0d",
                     control_name(index), core_unknown[index], core_first[index]);
          else
            $display("xcheck: enc%0d_%0s unknown in %0d samples from core_clk edge %0d",
                     (index - 2) % LINKS, control_name(index), core_unknown[index], core_first[index]);
        end
      if (cfg_unknown != 0)
        $display("xcheck: cfg_ack unknown in %0d samples from cfg_clk edge %0d", cfg_unknown, cfg_first);
      $display("XCHECK FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
