// Bilinear filter lane for two RGBA8 pixels, horizontal then vertical stage.
module tmu_filt (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  fh_en,
  input  logic                  fv_en,
  input  logic [1:0][3:0][31:0] texel,     // [pixel][t00, t10, t01, t11]
  input  logic [1:0][7:0]       wx,
  input  logic [1:0][7:0]       wy,
  output logic [1:0][31:0]      color
);

  // CLOCK GATES
  logic fh_clk;
  logic fv_clk;

  tmu_icg u_fh_icg (
    .clk       (clk),
    .en        (fh_en),
    .test_mode (test_mode),
    .gclk      (fh_clk)
  );

  tmu_icg u_fv_icg (
    .clk       (clk),
    .en        (fv_en),
    .test_mode (test_mode),
    .gclk      (fv_clk)
  );

  // FH forms the upper row and the difference of the rows, so that FV is a single
  // multiply-add. The difference is exact in 17 bits with its sign, and the sum of FV stays
  // below 2^24, so both are formed modulo their width and the upper product bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] lerp_h(input logic [7:0] t0, input logic [7:0] t1, input logic [7:0] w);
    logic signed [8:0]  diff;
    logic signed [17:0] product;
    diff = $signed({1'b0, t1}) - $signed({1'b0, t0});
    product = $signed({1'b0, w}) * diff;
    lerp_h = {t0, 8'h00} + product[15:0];
  endfunction

  function automatic logic [16:0] rows_diff(input logic [7:0] t00, input logic [7:0] t10,
                                            input logic [7:0] t01, input logic [7:0] t11,
                                            input logic [8:0] w_left, input logic [7:0] w);
    logic signed [8:0]  diff_left;
    logic signed [8:0]  diff_right;
    logic signed [18:0] product_left;
    logic signed [18:0] product_right;
    diff_left = $signed({1'b0, t01}) - $signed({1'b0, t00});
    diff_right = $signed({1'b0, t11}) - $signed({1'b0, t10});
    product_left = $signed({1'b0, w_left}) * diff_left;
    product_right = $signed({1'b0, w}) * diff_right;
    rows_diff = product_left[16:0] + product_right[16:0];
  endfunction

  function automatic logic [7:0] lerp_v(input logic [15:0] h0, input logic [16:0] diff, input logic [7:0] w);
    logic signed [25:0] product;
    logic [23:0]        sum;
    product = $signed({1'b0, w}) * $signed(diff);
    sum = {h0, 8'h00} + product[23:0] + 24'h008000;
    lerp_v = sum[23:16];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // FH
  logic [1:0][8:0]       wx_left;
  logic [1:0][3:0][15:0] h0_d;
  logic [1:0][3:0][16:0] hd_d;
  logic [1:0][3:0][15:0] h0_q;   // [pixel][channel]
  logic [1:0][3:0][16:0] hd_q;   // lower row minus upper row
  logic [1:0][7:0]       wy_q;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      wx_left[q] = 9'd256 - {1'b0, wx[q]};
      for (int c = 0; c < 4; c++) begin
        h0_d[q][c] = lerp_h(texel[q][0][8*c +: 8], texel[q][1][8*c +: 8], wx[q]);
        hd_d[q][c] = rows_diff(texel[q][0][8*c +: 8], texel[q][1][8*c +: 8],
                               texel[q][2][8*c +: 8], texel[q][3][8*c +: 8], wx_left[q], wx[q]);
      end
    end
  end

  always_ff @(posedge fh_clk) begin
    h0_q <= h0_d;
    hd_q <= hd_d;
    wy_q <= wy;
  end

  // FV
  logic [1:0][31:0] color_d;
  logic [1:0][31:0] color_q;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int c = 0; c < 4; c++) begin
        color_d[q][8*c +: 8] = lerp_v(h0_q[q][c], hd_q[q][c], wy_q[q]);
      end
    end
  end

  always_ff @(posedge fv_clk) begin
    color_q <= color_d;
  end

  assign color = color_q;

endmodule
