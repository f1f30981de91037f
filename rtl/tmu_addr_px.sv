// Footprint and weights of one pixel, with repeat or clamp-to-edge.
module tmu_addr_px (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        stall_q,
  input  logic        fe_hold,
  input  logic        in_valid,

  // DSC output register
  input  logic [23:0] u,
  input  logic [23:0] v,
  input  logic [3:0]  log2_width,
  input  logic [3:0]  log2_height,
  input  logic        clamp_u,
  input  logic        clamp_v,

  // AG1 output register
  output logic [11:0] x0,
  output logic [11:0] x1,
  output logic [11:0] y0,
  output logic [11:0] y1,
  output logic [7:0]  wx,
  output logic [7:0]  wy
);

  // floor(c - 0.5) is c[23:8] less one when c[7] is clear, taken to 17 bits so the
  // extreme coordinates cannot overflow. The texel after it is c[23:8] plus c[7].
  // The argument is c[23:7].
  function automatic logic [16:0] first_texel(input logic [16:0] c);
    first_texel = {c[16], c[16:1]} - {16'h0000, ~c[0]};
  endfunction

  function automatic logic [16:0] second_texel(input logic [16:0] c);
    second_texel = {c[16], c[16:1]} + {16'h0000, c[0]};
  endfunction

  // Repeat keeps the low log2 bits of the two's complement value.
  function automatic logic [11:0] place(input logic [16:0] t, input logic [3:0] log2_size, input logic clamp);
    logic [15:0] last;
    logic        below;
    logic        above;
    last = (16'h0001 << log2_size) - 16'h0001;
    below = t[16];
    above = ~t[16] & ((t[15:0] & ~last) != 16'h0000);
    if (!clamp) begin
      place = t[11:0] & last[11:0];
    end else if (below) begin
      place = 12'h000;
    end else if (above) begin
      place = last[11:0];
    end else begin
      place = t[11:0];
    end
  endfunction

  logic [11:0] x0_d;
  logic [11:0] x1_d;
  logic [11:0] y0_d;
  logic [11:0] y1_d;

  assign x0_d = place(first_texel(u[23:7]), log2_width, clamp_u);
  assign x1_d = place(second_texel(u[23:7]), log2_width, clamp_u);
  assign y0_d = place(first_texel(v[23:7]), log2_height, clamp_v);
  assign y1_d = place(second_texel(v[23:7]), log2_height, clamp_v);

  // AG1 OUTPUT REGISTER
  logic gclk;

  tmu_icg u_icg (
    .clk       (clk),
    .en        (~stall_q & ~fe_hold & in_valid),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  always_ff @(posedge gclk) begin
    x0 <= x0_d;
    x1 <= x1_d;
    y0 <= y0_d;
    y1 <= y1_d;
    wx <= u[7:0] ^ 8'h80;
    wy <= v[7:0] ^ 8'h80;
  end

endmodule
