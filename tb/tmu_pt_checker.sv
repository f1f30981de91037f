`timescale 1ns/1ps

package tmu_pt_pkg;
  import tmu_tb_pkg::*;

  class pt_checker;
    rng_t rng;
    bit [287:0] sent[3];    // pt_in of this cycle and the two before
    longint cycles;
    longint checked;

    function new(bit [63:0] seed);
      rng = new(seed ^ 64'h5a5a_0f0f_3c3c_9696);
      cycles = 0;
      checked = 0;
      for (int i = 0; i < 3; i++) begin
        sent[i] = '0;
      end
    endfunction

    function bit [287:0] drive();
      bit [287:0] value;
      for (int w = 0; w < 9; w++) begin
        value[32*w +: 32] = rng.word();
      end
      sent[2] = sent[1];
      sent[1] = sent[0];
      sent[0] = value;
      return value;
    endfunction

    // pt_out has no reset, so it is judged from the third cycle on, also
    // before the first reset. judge is low from scan shift until the reset
    // after it has completed.
    function void observe(bit [287:0] pt_out, bit judge);
      cycles++;
      if (cycles >= 3 && judge) begin
        checked++;
        if (pt_out !== sent[2]) begin
          fail($sformatf("pt_out %h, expected pt_in of two cycles before %h", pt_out, sent[2]));
        end
      end
    endfunction
  endclass

endpackage
