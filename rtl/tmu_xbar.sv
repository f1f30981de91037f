// Texel select for the two pixels of one pass from their bank words.
module tmu_xbar (
  input  logic [1:0][3:0][63:0] word,      // [pixel][bank]
  input  logic [1:0][3:0][3:0]  select,    // [pixel][texel][bank], one-hot
  input  logic [1:0][1:0]       half,      // [pixel]: half of x0 and of x1
  output logic [1:0][3:0][31:0] texel      // [pixel][t00, t10, t01, t11]
);

  // Texels t00 and t01 take the half of x0, t10 and t11 the half of x1.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int t = 0; t < 4; t++) begin
        logic [63:0] bank_word;
        bank_word = '0;
        for (int b = 0; b < 4; b++) begin
          bank_word = bank_word | ({64{select[q][t][b]}} & word[q][b]);
        end
        texel[q][t] = half[q][t[0]] ? bank_word[63:32] : bank_word[31:0];
      end
    end
  end

endmodule
