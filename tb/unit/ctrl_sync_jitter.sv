// Synchronizer model with random resolution

module qmux_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] held_back = '0;

  // A bit that changes may resolve to its old value for one edge, as a
  // first stage that goes metastable can. Never hold it back twice.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== first_stage[i] && !held_back[i] && $urandom_range(0, 1) == 0) begin
        held_back[i] <= 1'b1;
      end else begin
        first_stage[i] <= d[i];
        held_back[i] <= 1'b0;
      end
    end
    q <= first_stage;
  end

endmodule
