Release 1.3
===========

Release 1.3 adds the ``no_attach`` defeature bit (interface specification,
Descriptor fields) to release 1.2's layout by a metal-only ECO on spare cells
designed into a new base. The release candidate is commit d2ebbca: ``make
signoff`` in a clean clone passed every step (SIGNOFF OPEN), and the release
run on the same build gave SIGNOFF FAIL on the four audit-bound checks only.
The DRC sweep by seed on the same build checks 329 of the die's 330 windows
with 0 violations, and the one left (``x06y06``, inside bank 1) was drawn by
no seed read.

Base
----

The base is release 1.2's RTL (eco/no_attach.patch taken back out of a copy
of rtl/, checked file by file against eco/base_rtl.sha256) with 60 islands of
spare cells placed after global placement (specification, Spare cells). Its
netlist is byte-identical to release 1.2's. The flow's final extraction moved
to OpenRCX in the same release (runs/flat_timing_extraction.rst), so the base
was recorded after that change.

- Routed DEF sha256 9036119cc11e85e05d11..., built in the working build and
  again byte for byte in the clean clone at 5e442af (later commits change
  only the ECO stage, the checks and documents).
- Spares: 960 cells, 16 kinds, 60 of each, 1.13% of the 85,296 placed logic
  cells. Every row point lies within 17.1 um of a cell of each kind
  (``make spares-check``, bar 18 um; NOR2 17.02, AO22 17.05 um the farthest).
  ``make spares-check-bad`` fails the check on a DEF without island 0's NAND2
  and on a cut DEF.
- Utilization after detailed placement: 15,863 um2 of the 28,785 um2 core
  (55.1%) with the spares, 15,754 um2 (54.7%) without.
- Own checks: floorplan check, spare check, scan flush of 8 chains (2,193 x 6,
  2,192 x 2, the 60 idle spare flops off every chain), clock report, routed
  equivalence with the base RTL (EQUIVALENT).

Sign-off's whole run on the base (``make signoff-base``,
``signoff/gelada_tmu_base.toml``, working build, 15:21 to 16:44 UTC, 83 min)::

   PASS  equiv        6 of 6 items passed, 445 s
   PASS  slack        36 of 36 items passed, 1230 s
   PASS  rtl          7 of 7 items passed, 2360 s
   PASS  gatesim      22 of 22 items passed, 3854 s
   PASS  drc          3 of 3 items passed, 3972 s
   PASS  ir           2 of 2 items passed, 4180 s
   PASS  mutants      2 of 2 items passed, 4219 s
   OPEN  sdc          0 of 1 items passed, 4998 s
   OPEN  exceptions   0 of 1 items passed, 4998 s
   OPEN  constrained  0 of 1 items passed, 4998 s
   OPEN  clocks       0 of 1 items passed, 4998 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN gelada_tmu (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions

Base figures: 85,288 placed cells, wire 746,311 um, power 68.03 mW, drop
0.533% (3.73 mV), 0 DRC violations beyond the stock markers, coverage 100%
lines and 99.76% branches, mutants 29 of 30 (16 of 20 in control).

Patch
-----

``flow/eco_attach.tcl`` reads the base's repaired routed database, finds the
tapped nets by the registers that the RTL names, connects 15 spares and
routes only the nets whose pins changed. It uses spare_38_flop (the register,
on chain 6 after ``g_ingress[3].u_ingress.head_q[62]``, clocked from
``applied_q[0]``'s leaf clknet_leaf_77_clk), spare_38_nor2, _aoi21, _inv1,
_ao22 and _buf4, a NAND2 and an INVx4 in each of islands 38, 47, 39 and 46
(one per RRB entry), and spare_47_inv1 for the pointer load of a shared
inverter.

Three mappings were tried on the working build before the one above:

.. list-table::
   :header-rows: 1

   * - mapping
     - found by
     - result
   * - register's next state in NAND2, OAI21, NOR2 (two gates on the bit),
       decode inputs of the four open gates gated
     - final report, SS
     - setup -5.0 ps at spare_38_flop/D (bit from ``out_key_q[140]``'s D
       net, 1,261 ps, then 44.7 and 29.2 ps of gates)
   * - flop holding the inverse next state, one OAI21 on the bit
     - own equivalence
     - INCONCLUSIVE: no partner found for a register of the opposite
       polarity and another name
   * - RTL polarity, one AO22 on the bit, decode inputs gated
     - sign-off equiv in the first clean clone (5e442af)
     - FAIL: ``u_arb.rrb_ptr_q[1]``'s next state differs. rrb_new of entries
       1 and 3 also feeds the pointer logic in the netlist, so gating the
       decode held the pointer while no entry opened. The bench did not see
       it, since the pointer is not visible at the ports while no entry
       opens.
   * - rrb_new gated at the entry's loads, pointer loads left on rrb_new
       (release)
     - sign-off frozen, equiv, slack, electrical on the working build
     - all pass (below)

Frozen and equivalence on the ECO's layout (working build, sign-off
``--only equiv,frozen,slack,electrical``)::

   PASS  frozen       10 of 10 items passed, 248 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 764 s
   PASS  electrical   13 of 13 items passed, 1223 s
   PASS  slack        36 of 36 items passed, 1225 s

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 37. The 37 nets are the patch's 31 and six
neighbours that the router moved (_071113_, _071403_, net11538, net11610,
net11694, net31326). Wiring changed on M1 to M7; M8, M9, V7 and V8 are
unchanged (frozen layer items). equiv proves 17,543 of 17,543 registers'
next states, clocks and resets against the new RTL's netlist. The own
equivalence of the routed netlist with the RTL is EQUIVALENT, with the spare
flop named after ``u_arb.no_attach_q`` in the job's netlist.

The patch's own paths on the flow's extraction (OpenRCX, as sign-off's): setup
at SS +17.1 ps into spare_38_flop/D (the bit through the AO22) and +6.8 ps at
the enable of RRB entry 3's key clock gate (rrb_new through NAND2 and INVx4,
the block's tightest patch path), hold at FF +46.1 ps into D and +45.9 ps
into the scan input.

Timing before and after the ECO (sign-off, func; shift setup +6,485.7 ps
before and +6,485.8 ps after at SS, hold as in func):

.. list-table::
   :header-rows: 1

   * - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - SS
     - +3.5
     - +3.6
     - +20.7
     - +20.8
   * - TT
     - +147.7
     - +148.7
     - +15.0
     - +16.1
   * - FF
     - +227.7
     - +227.6
     - +6.3
     - +6.2

Release 1.2 read +14.5 ps setup at SS and +7.9 ps hold at FF. The flow's
earlier extraction read 9.6% more capacitance than sign-off's, and the flow's
timing ECO repairs setup to a 5 ps margin on the flow's extraction, so it left
more at sign-off before the extraction moved to OpenRCX. No bar changed.

Gate-level runs of the testbench on the ECO's routed netlist in the
simulator (cell models from the kit's Liberty): no_attach, merges, latency
and random seed 1 pass; no_attach judges 33 repeats to attach and 39 to take
lookups of their own, as on the RTL.

Clean-clone runs
----------------

The first clean clone (5e442af, 16:06 UTC) carried the third mapping above.
Its sign-off run failed equiv and rtl on ``u_arb.rrb_ptr_q[1]``; its own
routed equivalence was stopped after 11 minutes, since the same job had ended
INCONCLUSIVE after 26 minutes on the same inputs in the working build.

The first run's record check also failed ("runs/signoff.csv has no row"),
because its clone folder was renamed while it ran; the base's run and the
second clean clone passed it.

The second clean clone is at d2ebbca, the release candidate. ``make
signoff`` ran there with an empty build folder at 8 threads from 18:27 to
20:18 UTC (111 minutes) and exited 0. It rebuilt the base DEF (sha256
9036119c...) and the ECO's DEF (sha256
db26f077de562c10390d068bf1539a5c035ba6c7a53e961ad5f151ee68161eea) byte for
byte as in the working build.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - own checks (floorplan, spares, clock report, SLVT share, stall and
       broadcast nets, scan shift, hold classes)
     - pass: 0 floorplan faults; 960 spares, reach 17.1 um; every clock pin
       within 60 ps (59.2 ps at SS), port registers within 18.5 ps of their
       mean; SLVT 0%; 110 nets, 0 late; SCAN SHIFT PASS, 8 chains (17,543
       flops, 59 idle spare flops left out); 4,761 hold buffers
   * - equivalence: base placed and routed against the base RTL, ECO routed
       against rtl/
     - EQUIVALENT, all three (the ECO's in under a minute with the spare
       flop named after its register)
   * - early sign-off run on the ECO's routed DEF
     - sdc, constrained, exceptions pass
   * - sign-off command
     - SIGNOFF OPEN, 26 passed, open clocks, sdc, constrained, exceptions;
       frozen passes; goals 5 of 5 (``ir_drop_pct`` 0.533); record 16 of 16
   * - flat timing against sign-off, on the flow's SPEFs
     - FLAT TIMING PASS: setup within 0.3 ps, hold within 0.1 ps in every
       mode and corner
   * - SRAM margins
     - setup at SS +27.3 ps into the tag address, +323.8 ps out of the bank
       data; hold at FF +21.4 ps in, +171.8 ps out (estimates)
   * - views and their check
     - VIEWS CHECK PASS, stamped d2ebbca (clean) and the ECO DEF's sha256

Sign-off's verdict (``build/signoff/full``)::

   PASS  frozen       10 of 10 items passed, 813 s
   PASS  equiv        6 of 6 items passed, 1001 s
   PASS  slack        36 of 36 items passed, 1057 s
   PASS  rtl          7 of 7 items passed, 1958 s
   PASS  routing      6 of 6 items passed, 2312 s
   PASS  ir           2 of 2 items passed, 2354 s
   PASS  gatesim      24 of 24 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 2637 s
   PASS  mutants      2 of 2 items passed, 2740 s
   OPEN  sdc          0 of 1 items passed, 4736 s
   OPEN  exceptions   0 of 1 items passed, 4736 s
   OPEN  clocks       0 of 1 items passed, 4736 s
   OPEN  constrained  0 of 1 items passed, 4736 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN gelada_tmu (not signed off): 26 passed; open: clocks, sdc, constrained, exceptions

gatesim ran all 12 bench runs, no_attach among them, on the ECO's netlist.

Release run
-----------

``signoff run signoff/gelada_tmu.toml --release --out build/signoff/release
-j 8`` on the same build, 20:16 to 21:33 UTC (77 minutes), exit 1::

   PASS  bench        15 of 15 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  frozen       10 of 10 items passed, 667 s
   PASS  slack        36 of 36 items passed, 915 s
   PASS  rtl          7 of 7 items passed, 1734 s
   PASS  routing      6 of 6 items passed, 2055 s
   PASS  ir           2 of 2 items passed, 2140 s
   PASS  gatesim      24 of 24 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 2304 s
   PASS  mutants      2 of 2 items passed, 2421 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL gelada_tmu (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions

The four failed checks are the audit-bound rows, whose audit session ran out
its 60-minute time-out as in releases 1.0 to 1.2; the release bars allow no
open item.

The four checks were tried once more on the same build, alone, with sign-off
1.6d (``signoff run signoff/gelada_tmu.toml --only
clocks,sdc,constrained,exceptions --out build/signoff/audit_retry -j 2``,
22:03 to 00:32 UTC the next day, beside the DRC sweep). The audit ran one mode
after the other and stopped at the time-out in both, at 322 of 2,263 ports in
func and 297 in shift, against 368 and 388 in the release run on a quieter
machine. The verdict was SIGNOFF PARTIAL with the four checks open on their
pending rows, so nothing changed.

runs/signoff.csv was recorded again on the same build by ``signoff run
signoff/gelada_tmu.toml --only size,placement,routing,power,ir,slack,goals
--record --out build/signoff/record -j 2`` (20:34 to 21:33 UTC). It wrote 9
figures (cell area 13,304 um2, hold 6.2 ps, power 68.04 mW, setup 3.6 ps,
69,573 synthesized cells, wire 746,753 um among them); its goals check failed
on the three bench figures, which that run does not measure, and the bench
rows of the file are unchanged.

The cluster trial (``make cluster-trial`` and ``make cluster-trial-bad`` on
the same build, 20:28 to 20:33 UTC) passes on the new views: 2,272 nets
routed with 0 router violations and 0 opens, 38 of 38 supply pins joined,
worst boundary setup +432.7 ps (SS, cores in), hold +64.8 ps (FF, cores out),
largest outside share 216.8 of 500 ps (``ret0_ready`` at SS; release 1.2's
largest was 174.0). The bad cases fail the trial as before.

The DRC sweep by seed (runs/drc_sweep.rst) ran on the same build, 22:20 UTC
to 02:57 UTC, up to three seeds at a time: 25 seeds of ``DRC_SEEDS``, chosen
from 252 seeds read from stopped runs, check 329 of the 330 windows, and
each of the 31 seeds run in full passed with 0 violations. ``x06y06``, wholly
inside bank 1, was drawn by no seed read. The
abstract comparison (``make views-lef-compare``) ran on the working build,
whose ECO DEF is the same: the ECO's LEF equals the base's apart from the
stamp (20,624 lines), and the bad case (a pin on the wrong edge) fails it.
