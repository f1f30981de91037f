// Texel select for the two pixels of one pass from their bank words.
module tmu_xbar (
  input  logic [1:0][3:0][63:0] word,      // [pixel][bank]
  input  logic [1:0][1:0]       x0,
  input  logic [1:0][1:0]       x1,
  input  logic [1:0]            y0_odd,
  input  logic [1:0]            y1_odd,
  output logic [1:0][3:0][31:0] texel      // [pixel][t00, t10, t01, t11]
);

  // Texel (x, y) sits in bank {y[0], x[1]}, in half x[0] of that bank's word.
  function automatic logic [31:0] pick(input logic [3:0][63:0] words, input logic [1:0] bank, input logic half);
    logic [63:0] bank_word;
    bank_word = words[bank];
    pick = half ? bank_word[63:32] : bank_word[31:0];
  endfunction

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      texel[q][0] = pick(word[q], {y0_odd[q], x0[q][1]}, x0[q][0]);
      texel[q][1] = pick(word[q], {y0_odd[q], x1[q][1]}, x1[q][0]);
      texel[q][2] = pick(word[q], {y1_odd[q], x0[q][1]}, x0[q][0]);
      texel[q][3] = pick(word[q], {y1_odd[q], x1[q][1]}, x1[q][0]);
    end
  end

endmodule
