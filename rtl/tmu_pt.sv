// Two-stage pass-through of the neighbouring cluster's L2 return bus.
module tmu_pt (
  input  logic         clk,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  logic [287:0] stage1_q;     // placed at the west edge
  logic [287:0] stage2_q;     // placed at the east edge

  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
