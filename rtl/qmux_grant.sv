// Grant intake

module qmux_grant
  import qmux_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        port_rst,

  input  logic                        grant_valid,
  // Reserved descriptor bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                grant_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        grant_ready,

  input  logic [LANES-1:0]            lane_enable,
  input  logic [LANES-1:0]            lane_free,

  output logic [LANES-1:0]            dispatch,
  output logic [17:0]                 dispatch_tbs,
  output logic [8:0]                  dispatch_pointer,
  output logic [8:0]                  dispatch_length,
  output logic [22:0]                 dispatch_tag,
  output logic [LANES-1:0][LANES-1:0] rank_above,
  output logic [LANES-1:0][LANES-1:0] rank_equal,

  output logic                        desc_error,
  output logic                        grant_accepted
);

  localparam int DESC_BITS = DESC_PRIORITY_LSB + 3;

  logic                        ready_q;
  logic                        accept;
  logic [DESC_BITS-1:0]        desc_q;
  logic                        held;
  logic                        held_next;
  logic [17:0]                 tbs;
  logic [8:0]                  pointer;
  logic [8:0]                  length;
  logic [2:0]                  priority_level;
  logic [9:0]                  list_end;
  logic                        desc_bad;
  logic [LANES-1:0]            available;
  logic [LANES-1:0]            target;
  logic                        target_found;
  logic                        leave;
  logic [LANES-1:0]            dispatch_next;
  logic [LANES-1:0]            open_lanes;
  logic [LANES-1:0][2:0]       lane_priority;
  logic [LANES-1:0][2:0]       lane_priority_next;

  // accept at the west edge
  assign grant_ready = ready_q & ~port_rst;
  assign accept = grant_valid & grant_ready;

  // Load on ready alone to keep grant_valid off the descriptor enables. The
  // contents matter only while held is set.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      desc_q <= grant_desc[DESC_BITS-1:0];
    end
  end

  // split the descriptor
  assign tbs = desc_q[DESC_TBS_LSB +: 18];
  assign pointer = desc_q[DESC_POINTER_LSB +: 9];
  assign length = desc_q[DESC_LENGTH_LSB +: 9];
  assign priority_level = desc_q[DESC_PRIORITY_LSB +: 3];

  // check the descriptor
  assign list_end = {1'b0, pointer} + {1'b0, length};
  assign desc_bad = (tbs == '0) | (list_end > 10'd512);

  assign available = lane_enable & lane_free;

  // pick the lowest-numbered lane
  always_comb begin
    target = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (available[lane]) begin
        target = '0;
        target[lane] = 1'b1;
      end
    end
  end

  assign target_found = |available;

  // dispatch or drop the held descriptor
  assign leave = held & (desc_bad | target_found);
  assign dispatch_next = (held & ~desc_bad) ? target : '0;
  assign held_next = accept | (held & ~leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      dispatch <= '0;
      desc_error <= 1'b0;
      grant_accepted <= 1'b0;
    end else begin
      held <= held_next;
      dispatch <= dispatch_next;
      desc_error <= held & desc_bad;
      grant_accepted <= accept;
    end
  end

  // The walker samples these in the cycle of the dispatch pulse, while
  // desc_q still holds, because ready stays low until the descriptor leaves.
  assign dispatch_tbs = tbs;
  assign dispatch_pointer = pointer;
  assign dispatch_length = length;
  assign dispatch_tag = {priority_level, desc_q[DESC_HARQ_LSB +: 4], desc_q[DESC_USER_LSB +: 16]};

  // A lane still shows free in the cycle of its dispatch pulse, because the
  // walker takes the dispatch at the end of it. Leave it out of ready.
  assign open_lanes = lane_enable & lane_free & ~dispatch & ~dispatch_next;

  // Compute ready in reset as well, so that it can rise in the first cycle
  // after reset. The port gating keeps it low while rst is high.
  always_ff @(posedge clk) begin
    ready_q <= ~held_next & (|open_lanes);
  end

  // record lane priorities
  for (genvar lane = 0; lane < LANES; lane++) begin : priorities
    assign lane_priority_next[lane] = dispatch_next[lane] ? priority_level : lane_priority[lane];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_priority <= '0;
    end else begin
      lane_priority <= lane_priority_next;
    end
  end

  // compare ranks once per dispatch
  for (genvar row = 0; row < LANES; row++) begin : rank_rows
    for (genvar column = 0; column < LANES; column++) begin : rank_columns
      always_ff @(posedge clk) begin
        if (rst) begin
          rank_above[row][column] <= 1'b0;
          rank_equal[row][column] <= 1'b1;
        end else begin
          rank_above[row][column] <= lane_priority_next[row] > lane_priority_next[column];
          rank_equal[row][column] <= lane_priority_next[row] == lane_priority_next[column];
        end
      end
    end
  end

endmodule
