// Global stall register, cloned once per floorplan region, and the lookup phase.
module tmu_stall #(
  parameter int Copies = 6
) (
  input  logic              clk,
  input  logic [Copies-1:0] rst_q2,

  // CAUSES
  input  logic              tcmp_wait,      // the lookup in TCMP phase 1 next cycle may need an entry
  input  logic              pend_avail,     // a free or a complete pending entry exists
  input  logic              mt_short,       // too few free miss table lines for that lookup
  input  logic              bank_conflict,  // a pass reads one bank twice
  input  logic              install_hold,   // the install sequencer takes the next cycle
  input  logic              ret_closed,     // the waiting result needs a port while the ports are closed
  input  logic [3:0]        ret_need,       // the waiting result needs this port and would block RET
  input  logic [3:0]        ret_ready,
  input  logic              pipe_empty,     // nothing from ARB to RET, no entry, no install

  output logic [Copies-1:0] stall_q,  // 0 north, 1 centre, 2 west, 3 east, 4 south, 5 ret
  output logic              phase_q
);

  logic tcmp_block;
  logic early;

  assign tcmp_block = tcmp_wait & (~pend_avail | mt_short);
  assign early = tcmp_block | bank_conflict | ret_closed | install_hold;

  // CLONES
  // The copies must not be merged, because each one drives the clock-gate enables of its
  // own region. Every copy has its own gates from the ready inputs, so that each can be
  // placed near its register. The ready inputs arrive late and pass two gates at most.
  for (genvar r = 0; r < Copies; r++) begin : g_clone
    (* keep *) logic stall_d;

    assign stall_d = early | (|(ret_need & ~ret_ready));

    always_ff @(posedge clk) begin
      if (!rst_q2[r]) begin
        stall_q[r] <= 1'b0;
      end else begin
        stall_q[r] <= stall_d;
      end
    end
  end

  // PHASE
  // The phase rests at 1 while the pipeline is empty, so that ARB can issue a new quad
  // in the first cycle after it is taken.
  always_ff @(posedge clk) begin
    if (!rst_q2[1]) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= (phase_q ^ ~stall_q[1]) | pipe_empty;
    end
  end

endmodule
