// PDU buffer macro model

// The benches watch this count of edges at which some instance was enabled, and judge
// only its changes, so it needs no start value.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
package fakeram_256x128_activity;
  int unsigned enabled_edges;
endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import fakeram_256x128_activity::enabled_edges;

  logic [127:0] mem [256];

  // read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // count enabled edges
  always @(posedge clk) begin
    if (ce_in) begin
      enabled_edges <= enabled_edges + 1;
    end
  end

endmodule
