Release 1.1
===========

Release 1.1 is commit 51c2323. Against release 1.0 (2954fcb) it changes no
RTL and no layout input that the flow reads: ``constraints/common.sdc``
gained a branch that only the flat timing takes, the flat timing counts its
port budgets from sign-off's reference register, ``patience`` went to 6 and
back to 1, and the bench gained the late-repeat case that catches mutant 94.
The flow rebuilt the release layout byte for byte, with the same routed DEF
(sha256 6db27a562f7c2a1c8bdc26b6d33f191c39457ffd3e954f20f63342bdc1f6eacc).

make signoff
------------

``make signoff`` ran in a clean clone at 51c2323 with an empty build folder,
at 8 threads, from 02:53 to 04:20 UTC on 2026-12-25: 86 minutes in all.
Synthesis to GDS took 5 minutes, the own checks on the final layout and the
equivalence of the placed and routed netlists about 2, the early run about 4
(its three timing checks 234 s), the sign-off command's whole run 73 (03:05
to 04:18), and flat timing, SRAM margins and the views 2. The target exited 0: every step passed, and the sign-off command
gave SIGNOFF OPEN, which exits 0.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - own checks on the final layout (floorplan, clock report, SLVT share,
       stall and broadcast nets, scan shift, hold classes)
     - pass (check_floorplan 0 faults, SLVT 0.00% of 84,021 cells, SCAN
       SHIFT PASS on 8 chains)
   * - equivalence of the placed and of the routed netlist with the RTL
     - equivalent, both
   * - early sign-off run on the routed DEF
     - SIGNOFF PARTIAL, 5 passed (lock, placement, exceptions, constrained,
       sdc)
   * - sign-off command
     - SIGNOFF OPEN, 25 passed, 4 open, 5 not applicable
   * - flat timing against sign-off
     - FLAT TIMING PASS: setup within 8.0 ps, hold within 1.1 ps (SS hold
       20.2 ps flat against 20.5 ps)
   * - SRAM margins
     - as on the sixth layout (estimates)
   * - views and their check
     - VIEWS CHECK PASS, every view stamped with commit 51c2323 (clean) and
       the DEF's sha256

The four audit-bound checks ran into the 60-minute time-out in each mode,
at the same 313 (func) and 334 (shift) ports of the first pass as in release
1.0: the audit writes its table in blocks, so these are block boundaries.
Their cause is measured in runs/audit_third.rst (about 7.3 hours a mode on a
quiet machine) and runs/search_cost.rst (the timer's CRPR tags make each
search from an input cost 6.6 to 10.3 s in func). They are open under their
'tool:' rows in ``signoff/pending``.

Sign-off's verdict, from ``build/signoff/full/report.json``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  bench        14 of 14 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  crossings    2 of 2 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  macros       11 of 11 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 652 s
   PASS  electrical   13 of 13 items passed, 653 s
   PASS  slack        36 of 36 items passed, 655 s
   PASS  corners      11 of 11 items passed, 655 s
   PASS  rtl          7 of 7 items passed, 1115 s
   PASS  routing      6 of 6 items passed, 1321 s
   PASS  power        3 of 3 items passed, 1448 s
   PASS  gatesim      22 of 22 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 1847 s
   PASS  mutants      2 of 2 items passed, 1981 s
   OPEN  sdc          0 of 1 items passed, 4402 s
   OPEN  exceptions   0 of 1 items passed, 4402 s
   OPEN  constrained  0 of 1 items passed, 4402 s
   OPEN  clocks       0 of 1 items passed, 4402 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN gelada_tmu (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

Flat timing (``build/flat_timing/flat_timing.txt``)::

   mode   corner  setup ps  sign-off   diff   hold ps  sign-off   diff  setup tns  failing
   func   SS           7.5      15.4   -8.0      20.2      20.5   -0.2        0.0        0
   func   TT         151.4     151.4   +0.1      16.6      15.5   +1.1        0.0        0
   func   FF         222.0     221.0   +1.0       9.4       9.0   +0.4        0.0        0
   shift  SS        6443.9    6445.8   -2.0      20.2      20.5   -0.2        0.0        0
   shift  TT        6608.5    6610.1   -1.6      16.6      15.5   +1.1        0.0        0
   shift  FF        6704.8    6705.2   -0.4       9.4       9.0   +0.4        0.0        0

release run
-----------

``signoff run signoff/gelada_tmu.toml --release --out build/signoff/release
-j 8`` ran on the same build, in the same clone, from 04:21 to 05:35 UTC: 74
minutes. It ended with SIGNOFF FAIL (exit 1). The release bars allow no
open item, so the four audit-bound checks, which the whole run lists as
open, fail here: their audit sessions ran into the 60-minute time-out again,
at the same 313 (func) and 334 (shift) ports, and the command reports them
as errors. Every other check gave the same result as the whole run, the
record check included::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  bench        14 of 14 items passed, 123 s
   PASS  macros       11 of 11 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  crossings    2 of 2 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  equiv        6 of 6 items passed, 589 s
   PASS  parasitics   3 of 3 items passed, 681 s
   PASS  electrical   13 of 13 items passed, 682 s
   PASS  slack        36 of 36 items passed, 685 s
   PASS  corners      11 of 11 items passed, 685 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  power        3 of 3 items passed, 1281 s
   PASS  gatesim      22 of 22 items passed, 1621 s
   PASS  ir           2 of 2 items passed, 1628 s
   PASS  routing      6 of 6 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  mutants      2 of 2 items passed, 1998 s
   ERROR sdc          0 of 1 items passed, 4433 s
   ERROR exceptions   0 of 1 items passed, 4433 s
   ERROR clocks       0 of 1 items passed, 4433 s
   ERROR constrained  0 of 1 items passed, 4433 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL gelada_tmu (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

After make signoff
------------------

On the same build, in the same clone: ``make stall-record`` (110 nets, 0
late, equivalence pass; runs/stall_broadcast.rst now names 51c2323),
``make cluster-trial`` (CLUSTER TRIAL PASS, with the figures of release 1.0:
worst boundary setup +434.4 ps at SS, hold +70.7 ps at FF, largest outside
share 183.1 of 500 ps) and ``make cluster-trial-bad`` (both broken abstracts
and the broken routes fail as they should) passed, and ``make search-cost``
measured runs/search_cost.rst.

Not signed off
--------------

Release 1.1 is not signed off. The sign-off command's whole run gives
SIGNOFF OPEN and its release run SIGNOFF FAIL, on the four checks whose
audit does not finish within a session on a block of 17,550 registers. Every
own script of ``make signoff`` passes.
