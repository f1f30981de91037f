// Boundary reset flop and the per-region copies of the internal reset.
module tmu_reset #(
  parameter int Copies = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              rst_q1,
  output logic [Copies-1:0] rst_q2
);

  // Both stages are active low. The copies have identical inputs and must be kept apart,
  // because each one drives the reset tree of its own floorplan region.
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= {Copies{rst_q1}};
  end

endmodule
