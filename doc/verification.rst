GELADA-TMU verification
=======================

The block is verified at its ports by one self-checking testbench,
``gelada_tmu_tb``, that drives all four cores, the L1 and the pass-through
from models. It knows only what the specification (GELADA-TMU interface)
states, and aims its directed cases with the set, bank and schedule rules of
the micro-architecture. The RTL is never
reached into, and no parameter is overridden, so every run holds for any
``PendDepth`` from 4 to 8. A second, short bench, ``xcheck_tb``, runs in four
states and checks that no control output is unknown once the reset has acted.

Testbench
---------

The instance is ``dut``. All inputs change, and all outputs are judged, at the
falling edge of ``clk``, so that the bench never races a rising edge, also not
on a zero-delay netlist. Cycle *c* of the bench ends at the rising edge that
follows its falling edge, and handshakes of cycle *c* are those that this edge
samples. The period comes from ``+period_ns``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``tb/tmu_tb_pkg.sv``
     - descriptor and packet types, the texture memory, texel addressing and
       the filter, the bench's random number generator, error reporting
   * - ``tb/tmu_core_model.sv``
     - core model: offer queue, tags, early-ready patterns
   * - ``tb/tmu_l1_model.sv``
     - L1 model: credits, in-order two-beat responses, fill link checks
   * - ``tb/tmu_scoreboard.sv``
     - reference model and scoreboard: descriptor state, expected results,
       same-cycle groups, acceptance log for the figures
   * - ``tb/tmu_pt_checker.sv``
     - random ``pt_in`` and the two-cycle check of ``pt_out``
   * - ``tb/gelada_tmu_tb.sv``
     - instance, clock, reset tracking, traffic generators and the runs
   * - ``tb/xcheck_tb.sv``
     - four-state check of the control outputs after reset

The bench uses its own xorshift generator, seeded from ``+seed``, so a run
repeats exactly in Verilator and in the four-state simulator, whatever a netlist run does to
``$urandom``. Every variable is set at time 0, because a netlist run may fill
the bench's uninitialised variables at random.

Reference model
---------------

The scoreboard processes the packets taken at each edge in port order, port 0
first. A descriptor write replaces the bench's copy of that descriptor, and a
quad is filtered at once with the descriptor state it arrived under. So the
expected value of every quad follows the arrival order across ports, which
covers writes racing quads on other ports without modelling ARB. Addressing,
wrap, clamp and the filter are written from the specification, bit for bit.

The L1 model returns the texture memory that the Python model also uses. Byte
*k* of line *L* is ``((h >> (k mod 24)) + 29 k) mod 256``, with
``h = ((L[31:0] xor L[33:32]) * 0x9E3779B1) mod 2^32``. The ``vectors`` run sends the 256 entries of
``tests/cases/filter_vectors.hex`` through the block. Each expected value is
compared with the bench's own model when the quad is taken, and the result is
compared with both. A missing or short file fails the run.

Results may return in any order on a port, so they are matched by tag. The
core models keep tags unique among the outstanding quads of a port and reuse a
tag as late as possible.

Stimulus
--------

The core models offer packets from a queue. They can drop an offer for a
cycle or swap it for the next packet before it is taken. The early ready of
each port follows one of these patterns:

- always high,
- random wherever the hold rule allows a change,
- high with single-cycle drops right after a delivery (R1),
- raised only in cycles of one parity and then held (R7: ports 0 and 2 on even
  cycles, 1 and 3 on odd ones),
- low until a test raises it, which builds a return stall.

The random generator mixes local quads, quads with a bank conflict in a pass,
split quads (more than two tile columns or rows), quads with two far-apart
columns and rows, extreme coordinates, repeats of recent quads, the same quad
on several idle ports at once, and descriptor writes. Sizes 1 to 4096, raw
fields 13 to 15, both wrap modes and bases next to 2^34 are drawn.

Directed cases use their own texture, 2^21 lines away from any other, so that
nothing they touch is resident when they start. Lines of one set are built
from the set function: with ``log2_width`` 12 and a base aligned to 2048 lines,
tile rows 0, 2, 4 of one column share a set, and so do tile columns 0 and 66 of
one row. The L1 model can hold responses back line by line and can be given a
fixed latency and fixed gaps, which lets a test place a fill relative to a
stall.

Checkers
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - checker
     - rule
   * - scoreboard
     - every quad gets exactly one result, on its own port, with its tag and the
       expected data. A result for no outstanding tag fails, and so does a run
       that ends with results missing
   * - return protocol
     - ``retN_valid`` is high only after a cycle with ``retN_ready`` high
   * - hold rule (core side)
     - once ``retN_ready`` is high it stays high until a delivery on that port
   * - same-cycle groups
     - equal quads (coordinates, descriptor index and descriptor state) taken
       in one cycle on several ports are answered in one cycle. This is
       enforced where the bench can tell that they were heads together: in the
       directed part of ``merges``, on an idle pipeline. Elsewhere the bench
       only counts groups answered apart
   * - credits
     - the L1 starts with 4 credits, sends a beat only with a credit, and fails
       the run if a pulse would give it more than 4
   * - fill request held
     - an offered request stays valid with the same address until it is taken
   * - fill address
     - ``fill_req_addr[5:0]`` is 0
   * - repeated request
     - a request offered while an earlier request for the same line is
       outstanding, or in the cycle after its second beat, fails (see below)
   * - requested once
     - in the directed cases of R2 to R5 and cases 2 and 4, every quad that
       needs the watched line arrives while it is in flight, and the line must
       be requested exactly once
   * - residency
     - in the residency case, exactly the lines that the bench's copy of the
       tags lacks are requested, each once (see below)
   * - hit latency
     - every uncontended hit of the latency run, of the residency case and of
       the ``no_attach`` run returns within the specification's limit of 14
       cycles, and a hit behind quads that hold the miss table within 16
       cycles
   * - attach state
     - in the ``no_attach`` run, a repeat that must attach is answered in its
       original's cycle, and one that must not is answered in a cycle of its
       own lookup (see Attach defeature)
   * - throughput
     - in every workload window, at most 1.0 cycles per accepted quad and
       2.0 cycles per new quad, with 1% for the ends of the window
   * - ports closed in reset
     - ``reqN_ready``, ``retN_valid``, ``fill_req_valid`` and
       ``fill_rsp_credit`` are low while the reset holds them (see below)
   * - drained at the end
     - every run ends idle, with all results delivered and the L1 holding 4
       credits again
   * - pass-through
     - ``pt_out`` equals ``pt_in`` of two cycles before, in every cycle from the
       third on, through resets and stalls, except from a scan shift until the
       reset after it has completed
   * - watchdogs
     - no result for 4000 cycles while quads are outstanding, a run longer than
       200,000 cycles, or traffic that does not drain, fails

The bench cannot see when a line leaves the fill buffer, because a credit pulse
may lag the freeing of its slot. A second request for a line therefore counts
as a repeat only while the earlier request is outstanding or in the cycle right
after its second beat, when the line is certainly still in the fill buffer.
Later repeats are caught by the requested-once checks of the directed cases.

Cache residency
---------------

The interface specification leaves the cache visible only in timing, but the
specification fixes its organisation, and the bench holds the block to it where
nothing else is in flight. The residency case sends one quad at a time and
waits for the block to drain after each. The bench keeps its own copy of the
tags, with the set function of the specification, two ways per set and one
most recently used bit per set. A captured line is then always installed,
because no other lookup can protect a way. It goes into an invalid way if the
set has one, and otherwise over the least recently used way. A hit makes its
way the most recently used. So each quad must request exactly the lines that
the copy lacks, once each, and no other. A quad with two lines in one set is
skipped, because the order of their updates is not fixed.

The case uses four textures of 8 x 8 tiles whose bases differ only in line
address bits 28, 29 and 30, so that tile (tx, ty) of each is in set
8 ty + tx and tags differ in one high bit. The run fills both ways of all 64 sets,
then read every line again from quads at tile corners that are moved by one
tile column, row or both, so that each resident line is read in every slot
of a lookup and through both tag copies. A 4-cycle reset follows. It empties
the cache, so every line is requested again, the line of way 0 of a set
before the line of way 1. Then 80 random quads over the four textures check
the choice of the victim.

Hit latency with waiting misses
-------------------------------

The stall for a full pending buffer or a short miss table is raised only for
a lookup that may need an entry or miss table rows, and only until its tag
compares are done. The specification gives no latency for a hit behind
waiting misses, so the bench takes its own bound from that rule. The two
tag compare cycles can each be stalled once, and the quad can wait one cycle
for a phase-1 issue slot, because the block is not idle while entries are
held. A hit that arrives
while other quads hold the miss table therefore returns within
13 + 2 + 1 = 16 cycles. The ``pending`` run holds 8 lines of two quads at the
L1 and then offers hits that use one line and four lines. A stall that stays
up without a lookup that needs it freezes the pipeline until the fills
return and fails this bound.

Attach defeature
----------------

A descriptor write sets the block's attach state from its bit 44
(``no_attach``), whichever descriptor it writes. The bench does not model the
RRB. It follows a quad and its repeat from another port, taken 1 to 6 cycles
later, so that the repeat arrives while the original's RRB entry is open and
can attach. The expected state is that of the last write to arrive, and for
two writes in one cycle the one on the higher port arrives later. After a
reset attaching is allowed.

- With attaching allowed, the repeat must be answered in the same cycle as the
  original.
- With attaching off, the repeat must be answered in another cycle, and no
  earlier than 13 cycles after it was taken.
- Where the block was idle and the quad's lines resident, the cycle is exact.
  The original is answered 13 cycles after it was taken, and the repeat 13
  cycles after it was taken for an even gap and 14 for an odd one, because a
  lookup issues only in phase 1.

A write closes every RRB entry, so a repeat of a quad taken before a write
takes a lookup of its own whatever the bit. With the bit set, equal heads in
one cycle must still be answered in one cycle, and a line that a quad and its
repeat both miss must be requested once. The results of every case go through
the scoreboard as usual. The writes of the run carry random values in the
ignored bits 95 to 45.

On the RTL before the bit was added, the run fails in all 31 cases in which
the bit is set, and in no other, for example ``BENCH FAIL cycle 508:
no_attach set: repeat on port 2, taken in cycle 496 with a gap of 1, answered
in cycle 508 (original in cycle 508), expected a lookup of its own answered
in cycle 510``. ``make no-attach-bad`` runs it on a copy of the RTL in which
a write never sets ``no_attach_q``, and passes only when the run fails there
with the same line.

Reset
-----

Let *k* be the first cycle with ``rst_n`` low and *m* the first cycle with it
high again. The specification's reset rules can be read with cycle *j* ending
or starting at edge *j*, and the bench holds the block only to what both
readings demand:

- handshakes up to cycle *k* + 2 are dropped, and so are all outstanding
  results and the descriptors,
- outputs must be closed from cycle *k* + 3 to cycle *m* + 1,
- results delivered up to cycle *k* + 2 are still checked,
- from cycle *m* + 2 the block is judged as usual.

Every run starts with ``rst_n`` low for 4 to 7 cycles. Before this reset has
acted nothing but ``pt_out`` is judged. The L1 model drops its responses and
returns to 4 credits while ``rst_n`` is low. The cores keep offering through a
reset, so a packet is taken in the first cycle a port is ready again.

The state is undefined after scan shift, so from the first cycle with
``test_mode`` high nothing is judged, ``pt_out`` and the closed ports
included, until cycle *m* + 2 of a reset that starts after the shift. That
reset drops the outstanding results as any other does.

Runs
----

The bench runs from the repository root, and each run ends with ``BENCH
PASS`` or ``BENCH FAIL``. ``make bench`` runs every run below in the simulator,
with one log a run in ``build/sim/bench``. The sign-off builds the bench in
Verilator and runs every run except the one from a random start state, so the
bench must keep compiling there too.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - plusargs
     - coverage
   * - ``+test=workload``
     - 16 lines warmed, then every port offers in every cycle, half of the
       quads repeats of a quad another port had taken in the last 3 cycles or
       the same new quad on two ports at once, all hits without bank
       conflicts, all readies high. Figures over 4000 cycles, activity for
       power. Then 6 restarts from idle, each with a window of 1000 cycles,
       because the arbiter can settle into different states under full load.
       Every window is held to the throughput limits
   * - ``+test=latency``
     - uncontended hits at a tile corner (four lines) and in a tile's middle,
       on every port, offered in both phases of the lookup slot, each held to
       the limit of 14 cycles. Worst case as the figure (R8)
   * - ``+test=vectors``
     - the 256 vectors of the Python model, with random L1 timing and readies
   * - ``+test=misses``
     - the residency case, with a reset in its middle. R4: a line of a full set arrives with 16 to 38 idle cycles between its
       beats while both resident lines of the set are hit. Then random misses
       with latencies up to 60 cycles, gaps between and inside lines, request
       back-pressure, bank conflicts and split quads
   * - ``+test=merges``
     - 48 groups of equal quads on 2 to 4 ports in one cycle, hits and misses,
       with readies always high, with single-cycle drops and by parity (strict
       same-cycle check). 40 repeats on the same port one cycle later and on
       the other ports one to three cycles later. R1: random traffic with 45%
       repeats and 60% same-cycle pairs under single-cycle ready drops on every
       port. R7: the same traffic with parity readies. Then 32 late repeats,
       each from a reset: a quad issued one slot behind a quad with a bank
       conflict, and its repeat from another port 8 to 15 cycles later,
       after 0 to 3 other lookups so that the quad uses every RRB entry
   * - ``+test=pending``
     - R2: 3 to 9 misses on one line of set S fill the pending buffer, and a
       lookup with far-apart pixels hits both ways of S and misses two more
       lines of S, fills in order. Six cases of hits while two quads hold 8
       lines at the L1, held to 16 cycles. R3: the quad right behind a miss needs the
       same line while a return stall holds, over 24 latencies and stall
       lengths. R5: bursts of 5 to 10 misses on one line, over 24 latencies.
       Case 1: the same bursts with a port held not ready, so complete entries
       wait for launch while the buffer is full. Case 2: a lookup waits in TCMP
       on a full buffer while its only missing line is released and installed,
       for 3 to 9 entries. Case 4: lookups offered in cycles 0, 4 and 6 around
       an install into the set they read, over 10 offsets
   * - ``+test=descriptors``
     - 36 directed patterns while ports 2 and 3 keep ARB busy: a write followed
       one cycle later by a quad on another port that uses it (case 3), the
       reverse, both orders in one cycle, two writes of one descriptor from two
       ports in one cycle and a cycle apart, a repeat after a write, and a
       write under quads waiting on misses. Then random traffic with 12% writes
       from every port
   * - ``+test=addressing``
     - 160 descriptors: widths 1 to 4096 with raw fields 13 and 15, heights 1
       to 4096 with raw field 14, all wrap modes, bases near 2^34, extreme and
       near-boundary coordinates. Then bank conflicts in one or both passes and
       split quads, and random traffic rich in both. Then, from a reset, 52
       cases of split quads on 32 x 32 textures, each offered to an otherwise
       idle block with nothing behind it: a miss and a hit of the same quad on
       every port, 20 in a row, one quad on four ports in one cycle, and a
       second split quad behind a first. Each quad must be answered within 400
       cycles with the expected data, and exactly the lines that the bench's
       copy of the tags lacks are requested, once each
   * - ``+test=reset``
     - R6: 12 resets in mid-traffic, 8 of them of the minimum length of 4
       cycles, with slow fills outstanding and cores offering through the
       reset, so the first packet after it is taken in the first ready cycle
       and misses. Then four scan shifts of 300 cycles in mid-traffic, with
       ``rst_n`` high and ``scan_in`` random, each followed by 0 to 6
       functional cycles and a reset: no RTL assertion may fire, the bench
       judges nothing from the first shift cycle until that reset has
       completed, and the traffic after it is checked as usual
   * - ``+test=no_attach``
     - 72 repeats 1 to 6 cycles behind their original on another port, each
       answer held to its cycle (see Attach defeature). They follow the
       power-on reset, writes with the bit clear and with it set, 24 writes
       from every port into every descriptor that toggle the bit, some right
       ahead of the quad, two writes in one cycle or a cycle apart, a write
       while RRB entries are open, and resets behind writes that set the bit,
       and some miss. Then 12 groups of equal heads with the bit set, the
       sixteen cases of the latency run with the bit clear and set, each pair
       equal and within 14 cycles, and random traffic with 45% repeats, first
       with the bit set and then with 16 writes that toggle it
   * - ``+test=random +seed=1``, ``+seed=2``
     - 24 phases of random traffic, readies, L1 timing, offer drops and swaps,
       with one 4-cycle reset
   * - ``+test=random +seed=3``, random start state
     - the same from a random start state: the simulator fills every register
       of the block at random before the power-on reset (``random-start`` in
       ``BENCH_RUNS``, ``tools/sim.mk``)

The twelve runs of the sign-off, the most that it accepts, took 4.8 s
together in Verilator at the last function check, on a busy machine, well
inside the 40 s that the sign-off allows for all of them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - measurement
   * - ``hit_latency_cycles``
     - worst delivery cycle minus accepting cycle over the sixteen latency
       cases
   * - ``accept_interval_cycles``
     - least-squares slope of acceptance cycle over the running count of
       quads taken in the workload window
   * - ``lookup_interval_cycles``
     - the same slope over the quads that were new when taken, that is equal
       to no outstanding quad. New quads arrive in bunches (two in one cycle,
       then none for four), which makes an end-to-end ratio depend on where
       the window falls
   * - ``workload_window_start_ns``, ``workload_window_end_ns``
     - the steady window of the workload run, for the power window

X check
-------

``make xcheck`` runs ``xcheck_tb`` in the four-state simulator. The block starts
unknown and is held in reset for its first 7 cycles, then one descriptor write and 27 quads go
through with a simple in-order L1. From the fourth cycle of reset on, every
cycle checks that ``reqN_ready``, ``retN_valid``, ``fill_req_valid`` and
``fill_rsp_credit`` are known, and that a delivered tag and data are known.
All packets must be taken and all results returned. A copy of the block that
leaves one credit flop unreset makes it fail.

Not covered
-----------

- The function of scan shift. The ``reset`` run enters it only to check
  that no RTL assertion fires there and that a reset brings the block back;
  every other run holds ``scan_en`` and ``test_mode`` at 0, and ``scan_in``
  is random.
- Which quads share or attach, except in the directed same-cycle groups and
  the repeats of the ``no_attach`` run. The workload figures show the effect
  of sharing on throughput, with attaching allowed.
- A repeated line request after its response may have left the fill buffer,
  outside the directed cases.
- The order in which the arbiter takes a lone head and equal pairs, except
  through the throughput limits of the workload windows.
- Exact cycles of the internal schedule. Directed cases sweep latencies,
  offsets and stall lengths instead of aiming at one cycle, and rely on the
  sweep to meet the condition for every ``PendDepth``.
- Inputs before the first reset. Every run holds ``rst_n`` low from time 0,
  as at power-on.
- Mutants 0, 93, 95, 100 and 107 of the sign-off draw, which change no port
  behaviour that the interface specification fixes (see Mutant survivors).

Known misses
------------

On the RTL of the commit that fixed the arbiter's leader choice, every run
passes, and the figures are 13 cycles of hit latency, 1.000 cycles per accepted
quad and 2.000 cycles per lookup. Two earlier misses are kept here because they
shaped the bench.

- A random start fired the RTL's own assertions at the first edge, since their
  guard was a reset stage that is itself random before the reset has acted.
  The assertions are now gated by the port reset and both reset stages.
- Under full load the arbiter could settle into popping equal quads one at a
  time, so repeats took lookups of their own (1.26 and 2.52 cycles). The
  workload's figures depend on that state, so the run is repeated over seeds
  when the arbiter changes.

Mutant survivors
----------------

The last sign-off run caught 29 of the 30 mutants of the whole draw and 15 of
the 20 in control logic, and left six survivors. One case was added, which
catches mutant 94, and the text below argues that the other five change nothing that
the interface specification fixes at the ports. With that case the mutants
check catches 29 of 30 and 16 of 20 in control, with the same five
survivors. Numbers and places are those
of the sign-off draw. Cycles count from the accepting handshake as in the hit
schedule, and an open edge is one with ``stall_q`` low.

.. list-table::
   :header-rows: 1
   :widths: 7 20 27 10 36

   * - mutant
     - place
     - change
     - verdict
     - reason or killing test
   * - 0
     - ``tmu_bank.sv:271``, ``word_en``
     - the word registers of the even pixel of a pass load in every
       first-read cycle
     - survivor
     - the extra loads are of words that no filter lane reads
   * - 93
     - ``tmu_arb.sv:262``, ``pick_onehot``
     - lookup id 5 is never picked
     - survivor
     - at most 11 of the 16 ids are ever taken
   * - 94
     - ``tmu_arb.sv:316``, ``rrb_age_q[10]``
     - bit 1 of the age of RRB entry 3 reads inverted
     - killed
     - late repeats in ``merges``: ``BENCH FAIL cycle 9815: ret2 tag 167
       (accepted in cycle 9796, desc 2): expected b4495c9d...,
       seen ce5c8c18...``, 3 errors
   * - 95
     - ``tmu_addr.sv:273``, ``u_ag2_icg.en``
     - the AG2 registers load at every edge
     - survivor
     - the extra loads repeat the slot's values or fill an empty slot
   * - 100
     - ``tmu_tag.sv:209``, ``hold_q``
     - one phase-0 tag hold register also loads the tag read in phase 1
     - survivor
     - the overwritten value is never compared
   * - 107
     - ``tmu_addr.sv:99``, ``active``
     - AG2 counts as active in every cycle
     - survivor
     - only the cycles of later results move, by install stalls that the
       specification allows

Mutant 0. The pass 0 words load at the end of cycle 8 (``first0_q``) and the
pass 1 words at the end of cycle 9 (``first1_q``). The mutant also loads the
even pixel's word of a bank that this pixel does not need, and all its words
when the lookup misses. The crossbar takes each texel from bank
{y[0], x[1]} of that texel, and the need bits are formed from the same bits,
so a selected word is always a needed one. A missed lookup never enables FH,
and the next lookup loads every word it needs before its own FH edge. For a
split sub-lookup the even pixel may not be its pixel, and RET then takes that
pixel from the assembly register. The lanes read the previous slot's pass 0
words at the edge that starts cycle 8 and its pass 1 words at the end of
cycle 8, both before any load of this slot.

Mutant 93. A lookup takes its id at the issue edge (end of cycle 1), RET
consumes it at the end of cycle 12, and the id is free again in cycle 13. ARB
issues at most every second cycle and the stall freezes ARB to RET together,
so at most 6 lookups hold ids in the pipeline and 4 more (``PendDepth``) in
pending entries. A launch carries its entry's id in a slot that holds no other
result. With the pre-picked ``next_id_q`` that makes 11 ids, and the mutant
still offers 15. A free id is therefore always found, and an id is only a name
inside the block. A probe bound into the arbiter, outside the bench, saw at
most 10 ids in use besides ``next_id_q`` over all eleven runs.

Mutant 94 (killed). The register holds through its own output, so the
inverted bit is also written back in every stalled cycle. Without a stall the
age reads 2, 1, 0, 3, 6, 5 and the entry still closes after 6 open cycles. A
stall while it reads 6 or 5 sends the age round again and keeps the entry
open for 6 more open cycles. A stall at any other value moves the close by 2
cycles either way. The runs before this case met such windows, but no repeat
attached late enough to lose its result. A repeat that attaches in the last
cycles of a stretched window writes the requester table at or after the edge
at which RET consumes the original (end of cycle 13 with one stall). The
table entry then outlives the lookup, and the next lookup with that id is also
delivered to the repeat's port with the repeat's tag. The late repeats of
``merges`` build this case for every RRB entry, and the scoreboard reports
the wrong data.

Mutant 95. The AG1 registers change only at open phase-1 edges, and
``sub_q`` and ``sub_active_q`` only at slot ends. A load at a stalled edge or
at the open phase-1 edge therefore writes the values loaded at the slot's
phase-0 edge again, and TCMP samples the registers at that same phase-1 edge.
A load in a slot with no lookup leaves ``valid_q`` at 0, so no phase-1 tag
read is made and TCMP holds no lookup. Every use of the TCMP fields (need
bits, miss, stall causes, miss table, pending entry, MRU and victim
protection) is gated by ``tcmp_valid_q``, and a launch in that slot takes its
fields from the launch register.

Mutant 100. A phase-1 tag read is made only at the open edge that ends AG2
phase 1 (cycle 5). Its data reach the hold registers at the end of cycle 6,
the lookup's first TCMP phase-0 cycle. In that cycle lines 0 and 1 are
compared with the old hold values, which came from the read at the end of
cycle 4, and ``known01_q`` keeps the result from the same edge on. The next
lookup reads lines 0 and 1 at a phase-0 edge no earlier than that edge, and
its hold is loaded one edge later, before its own compare. Install forwarding
into the hold has priority in both designs.

Mutant 107. In every open phase-0 cycle the tags are read and the AG2
registers load, also with AG1 empty. ``valid_q`` still comes from the real
lookup, so these reads and loads feed nothing, for the reasons given for 95
and 100. The other effect is on the install sequencer, which takes
``tag_rd`` as the tag use of an install's second cycle when that cycle is in
phase 1. An install whose first cycle is an open phase-0 cycle, with AG1
empty and the banks free, now takes its second cycle by the stall, and every
later cycle of the block moves by one. The specification lets the sequencer
take an install's cycles by the stall (the miss pipeline model leaves the
choice free), and the RTL already does so for every install whose second
cycle falls in phase 0. The quads that move share the block with the fill or
with other quads, so the uncontended latency limit does not cover them. Every
quad still gets its own correct result, the fill link rules hold, and every
run passes with the mutant.

Two copies of the sign-off's mutated netlist, one with the
mutant and one without, were also compared output by output in every cycle
of all eleven runs,
outside the bench. Mutants 0, 93, 95 and 100 gave identical outputs in every
cycle, also ``retN_data`` and ``retN_tag`` while ``retN_valid`` is low.
Mutant 107 first differed in every run by a result or a fill request one
cycle earlier or later, and 94 differed in five runs (``merges``,
``descriptors``, ``reset`` and both random runs).
