Release 1.4
===========

Release 1.4 mends two faults that a review of release 1.3 at its ports found
in the RTL, and moves the hand-off views and the stall report onto the
extraction that the final report and sign-off read. The RTL change needs new
logic, so the block is laid out again from rtl/, which holds the
``no_attach`` register too. The release candidate is commit 0323c04.

RTL
---

Commit 5f5fd33 changes two lines of logic and one of checks.

- A split quad that reaches an otherwise idle block was never answered. At
  the AG2 phase-0 edge at which the split is found, ``split_q`` is set while
  ``ag1_valid_q`` takes ``dsc_valid`` (0) and AG2's ``valid_q`` takes 0, and
  ``split_busy`` in RET rises only when the first sub-lookup leaves AG2. In
  between, ``ag_busy`` was 0, so ``pipe_empty`` held ``phase_q`` at 1 and the
  sequencer counted the four sub-lookups off at ``slot_end`` while AG2 loads
  only in phase 0. ``ag_busy`` now includes ``split_q`` (design review, B1).
  The other terms of ``pipe_empty`` hold every other stage that advances only
  in phase 0 in its own valid term, so none needed a change.
- The RTL's assertions fired in scan shift, where every gate opens and every
  register loads its chain neighbour. ``checks_on`` now also stays low from a
  cycle with ``test_mode`` high until a reset has completed (B2). The flag
  behind it feeds the assertions alone: synthesis removes it (``shifted_q
  removed unused`` in its register record) and the netlist keeps 17,543
  registers.

Both tests were written from the interface specification and fail on the RTL
before 5f5fd33, in the simulator and in Verilator:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - before the mend
     - after
   * - addressing
     - 52 split quads, each offered to an idle block: a miss and a hit on every
       port across four tile columns and across four rows, 20 in a row, one
       quad on four ports, 12 pairs with a second quad behind the first
     - ``BENCH FAIL cycle 11963: split quad on an idle block, first quad after
       the reset, miss: 1 of 1 quads not answered within 400 cycles, 0 of 4
       missing lines requested``; 40 of 52 cases failed (the 12 pairs were
       answered, since the second quad keeps the phase running)
     - ``52 cases, 70 quads, 0 not answered``
   * - reset
     - four scan shifts of 300 cycles in mid-traffic, each followed by a reset
       and checked traffic
     - ``tmu_tag.sv:518`` immediate assertion failed in the second cycle of
       the first shift (also ``tmu_arb.sv:456`` at PendDepth 8)
     - pass

``make split-idle-bad`` and ``make shift-checks-bad`` (in ``make ci``) take
each mend back out of a copy of the RTL and pass only when its run fails
again in this way.

Layout
------

The flow ran from the new synthesis (70,438 cells, 17,543 registers) on the
release 1.3 floorplan and scripts.

The first run stopped after global routing. Its first route had no overflow,
but the full route after the repairs left one M4 edge over::

   M4              754851        329224           43.61%             1 /  0 /  1
   Total          4156467       1303788           31.37%             1 /  0 /  1
   [INFO GRT-9011] Tightest area (38.8, 80.9) (41.0, 83.2) um: 120% of what detailed routing can fill

The area is the strip just inside bank 0's east edge, where its M4 pins face
the channel. The 0.10 reserve that the flow takes off every M4 edge also falls
on those pin strips, so M4 now keeps 0.05, as M6 does beside its straps
(commit 7f70202). The next global route ended with 0 / 0 / 0, detailed
routing and the timing ECO left 0 violations, and the final report read
setup +5.3 ps and hold +6.3 ps with TNS 0.

Layout figures (flow and own checks; the working build and the clean clone
wrote the same routed DEF, sha256
18946db28ebb93336af2be17ac0b40d13fb52f16d2be09819f5ba95a52244445):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (ECO layout)
     - release 1.4
   * - cells after synthesis (sign-off's count)
     - 69,573
     - 70,430
   * - placed logic cells, 960 spares among them
     - 85,296
     - 87,831
   * - hold buffers (scan links, ports, register paths, SRAM inputs)
     - 4,761 (848, 1,848, 2,029, 36)
     - 5,516 (787, 1,855, 2,792, 82)
   * - utilization after detailed placement, with and without spares
     - 55.1%, 54.7%
     - 55.4%, 55.0%
   * - spares' reach (bar 18 um)
     - 17.1 um
     - 17.03 um (BUFx4)
   * - scan chains
     - 2,193 x 7 (chain 6 with the ECO's flop), 2,192 x 1
     - 2,193 x 7, 2,192 x 1; chains 0 to 6 invert
   * - clock-pin slew, worst at SS / TT / FF
     - 59.2 / 51.4 / 48.8 ps
     - 53.2 / 39.9 / 37.2 ps
   * - register skew at SS / TT / FF
     - 38.1 / 32.7 / 32.8 ps
     - 43.8 / 37.2 / 34.0 ps
   * - port registers from their mean, SS / TT / FF (bar 30 ps)
     - 18.5 / 15.0 / 15.7 ps
     - 24.8 / 20.0 / 17.5 ps
   * - stall clones, descriptor copies, weights: worst slack
     - 151.1, 113.3, 627.4 ps (stock extraction)
     - 154.0, 143.7, 643.8 ps (SS extraction of sign-off)

The stall clones' tree is one level deeper (3) than release 1.3's (2). Both
the placed and the routed netlist are EQUIVALENT to rtl/ (own equivalence
job, 8 threads, under a minute each).

Views
-----

Each Liberty model is now timed on its own corner's SPEF
(``6_final_SS.spef``, ``6_final_FF.spef``, the OpenRCX extraction of the final
report and sign-off), the SDC views load both, and the SPEF view is one file a
corner (``gelada_tmu_SS.spef``, ``gelada_tmu_FF.spef``), named in the manifest.
The platform's rules file holds a single model, so the two SPEFs differ only
in their date line. The stall report reads the SS SPEF. Before, all of them
read the stock ``6_final.spef``, which reads 9.6% more capacitance.
``make views-check-bad`` also fails the check on a manifest without the FF
SPEF.

Clean-clone run
---------------

``make signoff`` ran in a clean clone at 0323c04 with an empty build folder
at 8 threads, from 13:48 to 15:18 UTC (90 minutes), beside CI and a DRC
sweep, and exited 0. It rebuilt the routed DEF of the working build byte for
byte (sha256 18946db2...).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - own checks (floorplan, spares, clock report, SLVT share, stall and
       broadcast nets, scan shift, hold classes)
     - pass: 0 floorplan faults; 960 spares, reach 17.03 um; every clock pin
       within 60 ps (53.2 ps at SS), port registers within 24.8 ps of their
       mean; SLVT 0%; 110 nets, 0 late; SCAN SHIFT PASS, 8 chains (17,543
       flops, 60 idle spare flops left out); 5,516 hold buffers
   * - equivalence of the placed and the routed netlist with rtl/
     - EQUIVALENT, both
   * - early sign-off run on the routed DEF
     - sdc, constrained, exceptions pass
   * - sign-off command
     - SIGNOFF OPEN, 25 passed, open clocks, sdc, constrained, exceptions;
       goals 5 of 5 (``ir_drop_pct`` 0.533); record 16 of 16; frozen not
       applicable (nothing frozen)
   * - flat timing against sign-off, on the flow's SPEFs
     - FLAT TIMING PASS, within 0.7 ps setup and 0.1 ps hold
   * - SRAM margins (estimates)
     - setup at SS +34.1 ps into the tag address, +308.2 ps out of the bank
       data; hold at FF +13.9 ps in, +163.7 ps out
   * - views and their check
     - VIEWS CHECK PASS, stamped with 0323c04 (clean) and the DEF's sha256;
       SS model insertion 408.7 ps, least clock-to-output 495.5 ps; FF 229.8
       and 267.9 ps

Sign-off's report::

   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  crossings    2 of 2 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  macros       11 of 11 items passed, 685 s
   PASS  coverage     3 of 3 items passed, 688 s
   PASS  bench        15 of 15 items passed, 766 s
   PASS  parasitics   3 of 3 items passed, 822 s
   PASS  electrical   13 of 13 items passed, 822 s
   PASS  slack        36 of 36 items passed, 829 s
   PASS  corners      11 of 11 items passed, 829 s
   PASS  rtl          7 of 7 items passed, 942 s
   PASS  power        3 of 3 items passed, 1019 s
   PASS  routing      6 of 6 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  mutants      2 of 2 items passed, 1614 s
   OPEN  sdc          0 of 1 items passed, 4434 s
   OPEN  exceptions   0 of 1 items passed, 4434 s
   OPEN  clocks       0 of 1 items passed, 4434 s
   OPEN  constrained  0 of 1 items passed, 4434 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN gelada_tmu (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions

The audit session ran out its 60-minute time-out in both modes, after 506
of the 2,263 ports in func and 882 in shift (``before-port`` rows of its
tables), against 322 and 297 in release 1.3's retry on a busier machine. Its
message reads "openroad had not finished after 60 minutes (patience = 3
triples every time-out)", although the block's configuration sets
``patience = 1``.

Timing (sign-off, ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.3
     - setup, release 1.4
     - hold, release 1.3
     - hold, release 1.4
   * - func SS
     - +3.6
     - +5.9
     - +20.8
     - +23.0
   * - func TT
     - +148.7
     - +150.5
     - +16.1
     - +16.3
   * - func FF
     - +227.6
     - +224.3
     - +6.2
     - +6.8
   * - shift SS
     - +6,485.8
     - +6,435.5
     - as func
     - as func

The worst setup path at SS runs from ``g_ingress[1].u_ingress.head_q[149]``
to the enable of ``g_ingress[3]``'s head clock gate, timed against the gate's
early clock; the worst hold path at FF from a fill-buffer beat to a pending
launch register's scan input.

Other figures: 70,430 cells after synthesis, 87,823 placed, cell area
13,349 um2, wire 748,112 um, 0 DRC violations in the 66 windows drawn beyond
80,199 stock markers, drop 0.533% (3.73 mV) on VSS and 0.517% on VDD,
power 68.29 mW (44.70 mW in the macros with their IR budgets, 4.03 mW clock
tree, 8.63 mW registers, 10.92 mW logic, 1.08 mW leakage), coverage 100%
lines and 99.76% branches, mutants 29 of 30 and 16 of 20 in control with the
survivors 0, 93, 95, 100 and 107 of doc/verification.rst.

Same build, after ``make signoff``
----------------------------------

- ``make stall-record`` rewrote runs/stall_broadcast.rst: 110 nets, 0 late;
  stall clones 154.0 ps (depth 3), descriptor copies 143.7 ps, weights
  643.8 ps, on the SS SPEF.
- ``make cluster-trial``: CLUSTER TRIAL PASS, 2,272 nets routed with 0
  violations, 38 of 38 supply pins joined, worst boundary setup +407.5 ps
  (SS, L1 inputs), hold +72.8 ps (FF, ``pt_out``), largest outside share
  185.7 of 500 ps (``scan_in[7]``).
- ``make cluster-trial-bad`` failed there: its broken-route case found "no
  M4 segment at the start of pt_in[5]", because the new trial route lists
  that segment after an M3 patch. The case generator was mended at 3a410d2
  and ``make cluster-trial`` and ``make cluster-trial-bad`` then passed on the
  working build of the same layout.

CI
--

``.ci/run`` in a clean clone at 0323c04 with an empty HOME passed in
10 minutes 57 seconds (13:48 to 13:59 UTC): the bench (13 runs), the three
mend checks, placement, spares checks, sign-off's CI checks (design, bench,
coverage 100% and 99.76%, mutants 29 of 30 and 16 of 20, placement, goals),
the placed equivalence and the early run.

Release run
-----------

``signoff run signoff/gelada_tmu.toml --release --out build/signoff/release
-j 8`` on the same build, 15:23 to 16:39 UTC (76 minutes), beside the DRC
sweep, exit 1::

   PASS  mutants      2 of 2 items passed, 1672 s
   ERROR sdc          0 of 1 items passed, 4556 s
   ERROR exceptions   0 of 1 items passed, 4556 s
   ERROR constrained  0 of 1 items passed, 4556 s
   ERROR clocks       0 of 1 items passed, 4556 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL gelada_tmu (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in ``make signoff``. The four failed checks are
the audit-bound rows, whose audit ran out its 60-minute time-out after 862
(func) and 973 (shift) of the 2,263 ports; the release bars allow no open
item.

DRC sweep
---------

The 25 seeds of ``DRC_SEEDS`` ran on the working build of the same layout,
two at a time beside ``make signoff`` and the release run. Every run passed
with 0 violations. Together they check 327 of the die's 330 windows;
``x06y06`` and ``x06y07`` (inside bank 1) and ``x01y14`` (north edge) were
drawn by none of them (runs/drc_sweep.rst).

