Releases
========

Each release is a commit of the block with ``make signoff`` run in a clean
clone and the sign-off command's release run on the same build. The records
of each release give the report lines.

Release 1.4
-----------

Release 1.4 is commit 0323c04 (runs/release_1_4.rst). It mends two faults of
the RTL at commit 5f5fd33 (a split quad lost on an idle pipeline, and the
RTL's assertions firing in scan shift), each with a case of the testbench
that fails before the mend, and times the hand-off views and the stall
report on the per-corner extraction that sign-off reads. The block is laid
out again from rtl/ with the ``no_attach`` register in place, so release
1.3's metal-only ECO leaves the build (it runs at d2ebbca). ``make signoff``
in a clean clone gave SIGNOFF OPEN and the release run SIGNOFF FAIL on the
four audit-bound checks only.
The DRC sweep by seed checks 327 of the 330 windows with 0 violations
(runs/drc_sweep.rst); two windows inside bank 1 and one on the north edge
were not drawn.

Release 1.3
-----------

The candidate is commit d2ebbca (runs/release_1_3.rst). It carries the
``no_attach`` defeature bit, the one RTL change after the freeze, into the
layout by a metal-only ECO on 15 of 960 spare cells designed into a new base.
Frozen passes against the base's routed DEF (0 cells added, removed, resized
or moved; 37 nets on M1 to M7), equiv proves all 17,543 registers, and the
flat timing meets its bar on the flow's own extraction. ``make signoff`` gave
SIGNOFF OPEN and the release run SIGNOFF FAIL on the four audit-bound checks
only. The DRC sweep by seed checks 329 of the 330 windows with 0 violations
(runs/drc_sweep.rst); the window left lies wholly inside bank 1.

Release 1.2
-----------

Release 1.2 is commit bbf6ee0 (runs/release_1_2.rst). It gives the block a
power grid that keeps its static drop to 0.533% (3.73 mV) on the worse rail,
against 1.73% (12.1 mV) in release 1.1, so that the block stays within half
the 2% rail limit and the cluster grid keeps the rest (runs/ir_share.rst). The
tag macros have a grid of their own and M8 straps alternate every 2.7 um. No
RTL or testbench changed.

- ``make signoff`` in a clean clone at bbf6ee0 took 93 minutes and exited 2:
  every step passed but the flat timing, whose hold at TT and FF lies 2.7 and
  2.2 ps below sign-off's, over its 2 ps bar, because of the flow's
  extraction (listed as ``flat_timing_hold_TT_FF``). The sign-off command
  gave SIGNOFF OPEN with the drop goal passing.
- ``signoff run signoff/gelada_tmu.toml --release --out build/signoff/release``
  on the same build (78 minutes) gave SIGNOFF FAIL: 25 passed, the drop goal
  among them, and the four audit-bound checks failed on their time-out.
- ``make stall-record``, ``make cluster-trial`` and ``make cluster-trial-bad``
  passed on that build.

Release 1.1
-----------

Release 1.1 is commit 51c2323 (runs/release_1_1.rst). Against release 1.0
it changes no RTL and rebuilds the same layout: the flat timing counts its
port budgets from sign-off's reference register, the bench gained a case that
catches mutant 94, and the four audit-bound rows carry measured figures.
The commits after it change documents, run records and the reasons of the
pending rows, and add ``make search-cost``, which is outside the build.

- ``make signoff`` in a clean clone at 51c2323 (build folder empty,
  8 threads) took 86 minutes and exited 0. It rebuilt the routed DEF byte for
  byte. The sign-off command gave SIGNOFF OPEN (25 passed; open: clocks, sdc,
  constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
  faults). Every own step passed: the own checks on the final layout, the
  equivalence of the placed and routed netlists, the early run on the routed
  DEF, flat timing (FLAT TIMING PASS), SRAM margins, and the views with their
  check (VIEWS CHECK PASS, every view stamped with 51c2323, clean).
  ``make stall-record``, ``make cluster-trial`` and ``make cluster-trial-bad``
  then passed on that build.
- ``signoff run signoff/gelada_tmu.toml --release --out build/signoff/release``
  on the same build (74 minutes) gave SIGNOFF FAIL: 25 passed, and the four
  audit-bound checks (clocks, sdc, constrained, exceptions) failed on the
  same time-out, since the release bars allow no open item. Release 1.1 is
  therefore not signed off.
- Third attempt at the audit (runs/audit_third.rst): with ``patience = 6``
  on a quiet machine the audit's first pass took 3 h 36 min a mode, and the
  run was stopped 31 minutes into its second pass, which it could not have
  finished within its time-out: a mode needs about 7.3 hours, a whole run
  about 8. ``patience`` is back at 1. In func the cost of one search lies in
  the timer's CRPR tags; in shift a search is cheaper, and the audit's equal
  pace there is not explained (runs/search_cost.rst).
- Flat timing (runs/flat_timing_reference.rst): the 2.7 ps SS hold gap came
  from the port budgets' reference register, which each timer picks as the
  register nearest its own mean arrival. The flat timing now counts from
  sign-off's register and passes; the row ``flat_timing_hold_SS`` is gone.
- Mutants (doc/verification.rst, Mutant survivors): the merges run gained
  late repeats, which catch mutant 94. The other five survivors change
  nothing that the interface specification fixes at the ports, and are
  argued cycle by cycle. Release 1.1's run caught 29 of 30 mutants and 16 of
  20 in control (15 in release 1.0).
- Records: runs/release_1_1.rst, runs/audit_third.rst,
  runs/search_cost.rst, runs/flat_timing_reference.rst,
  runs/stall_broadcast.rst, runs/cluster_trial.rst.

Release 1.0
-----------

Release 1.0 is commit 2954fcb (runs/release_1_0.rst), on the same layout.
``make signoff`` took 94 minutes and ended with the flat timing failing on its
then listed row ``flat_timing_hold_SS`` (fixed in release 1.1). The sign-off
command gave SIGNOFF OPEN in its whole run and SIGNOFF FAIL in its release
run, on the same four audit-bound checks, which then stood as 'tool:' rows
with an estimate of 8 to 9 hours a mode that had not been measured on a
quiet machine.

