Release 1.3
===========

Release 1.3 adds the ``no_attach`` defeature bit (interface specification,
Descriptor fields) to release 1.2's layout by a metal-only ECO on spare cells
designed into a new base. This record is written as the release is built. The
release commit, the clean-clone ``make signoff`` on it and the release run are
still to be recorded below.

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

The second clean clone is at d2ebbca, started 18:28 UTC.
