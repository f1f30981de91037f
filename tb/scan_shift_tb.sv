// Flushes a pseudo-random sequence through every scan chain of the netlist in shift mode.
`timescale 1ns / 1ps

module scan_shift_tb;

  // LENGTH and INVERTED of each chain, written by scripts/scan_shift.py
  `include "scan_chains.svh"

  localparam int MAX_LENGTH = 4096;
  localparam int SAMPLES = 3 * MAX_LENGTH;

  logic             clk = 1'b0;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Only the clock, reset and scan ports are driven; every other input stays low.
  /* verilator lint_off PINMISSING */
  gelada_tmu dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  /* verilator lint_on PINMISSING */

  bit sent [CHAINS][SAMPLES];
  bit seen [CHAINS][SAMPLES];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  int edges;
  int cycles;
  int mismatches;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] < 1 || LENGTH[chain] > MAX_LENGTH) begin
        $display("scan_shift: chain %0d has a length of %0d, outside 1 to %0d", chain, LENGTH[chain], MAX_LENGTH);
        $fatal(1);
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (3 * LENGTH[chain] > cycles) ? 3 * LENGTH[chain] : cycles;
    end

    // SHIFT
    scan_en = 1'b1;
    test_mode = 1'b1;
    #20;
    for (edges = 0; edges < cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edges] = scan_out[chain];
        sent[chain][edges] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // CHECK
    // The bit shifted in before edge k leaves the chain before edge k + LENGTH.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int k = 0; k < 2 * LENGTH[chain]; k++) begin
        if (seen[chain][k + LENGTH[chain]] !== (sent[chain][k] ^ INVERTED[chain])) mismatches++;
      end
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d bits checked, %0d mismatches", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", 2 * LENGTH[chain], mismatches);
      if (mismatches > 0) begin
        failed++;
        report_delay(chain);
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // On a mismatch, the delay and polarity at which scan_out does follow scan_in, if any
  task automatic report_delay(int chain);
    for (int delay = 1; delay < cycles - LENGTH[chain]; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int wrong = 0;
        for (int k = 0; k < LENGTH[chain] && k + delay < cycles; k++) begin
          if (seen[chain][k + delay] !== (sent[chain][k] ^ polarity[0])) wrong++;
        end
        if (wrong == 0) begin
          $display("scan_shift: chain %0d follows scan_in after %0d cycles, %s", chain, delay,
                   polarity ? "inverted" : "not inverted");
          return;
        end
      end
    end
    $display("scan_shift: chain %0d does not follow scan_in at any delay", chain);
  endtask

endmodule
