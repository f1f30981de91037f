First floorplan and placement
=============================

The netlist of commit cf43174 at PendDepth 6 (72,841 cells, see "First
synthesis at full size") went through ``make place``: floorplan, scan swap,
taps, power grid, a first placement for the scan chains, timing-driven global
placement, design repair, detailed placement and a setup repair at placement.
A second run of the same inputs wrote a byte-identical DEF.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 216.432 x 144.180 um, aspect 1.501
   * - starting utilization
     - 53.41% of a 30,431 um2 core (scan flops, taps and macros counted)
   * - bank row
     - y 59.6 to 101.6 um, two mirrored pairs (MY, R0) around 12 um channels
   * - central column
     - 70.4 um wide, the four tag macros as two mirrored pairs along its top
   * - side bands, south band
     - 26.5 um, 57.5 um (the split of north and south follows the unit areas)
   * - M6 tracks over the bank row free of straps
     - 608 (at least 420 needed)
   * - scan chains
     - 8, of 2,487 and 2,488 flops, 19,901 in all
   * - pass-through stages
     - within 5.7 um of the west edge and 7.1 um of the east edge

The tag macros keep R0 and MY like the banks. Turned by 90 degrees they would
fit a 32 um column, but their M4 pins and supply rails would then run across
the preferred direction of M4, so the column is as wide as the tag row. The
grid has M7 straps besides the M5, M6, M8 and M9 ones, because M6 and M8 both
run east to west and meet only through M7.

Timing at placement
-------------------

SS for setup and FF for hold, ideal clocks, 5% derates (10% on the SRAMs) and
30 ps / 8 ps of uncertainty. The repair at placement sizes and buffers only; it
copies no register and leaves the clock ideal.

.. list-table::
   :header-rows: 1

   * - step
     - WNS ps
     - TNS ps
     - failing endpoints
     - worst hold ps
     - cell area um2
   * - after detailed placement
     - -103.9
     - -9,575.6
     - 296
     - +13.9
     - 12,979 (floorplan)
   * - after setup repair
     - +18.8
     - 0
     - 0
     - +12.6
     - 13,353

The worst paths before the repair, by ``scripts/path_triage.py``::

    from                   to                      paths  worst ps  cells     um  wires
    port retN              u_stall                     6    -103.9     12    294    15%
    port reqN              u_arb                       4     -94.8     17    134     8%
    g_lane[*]              g_lane[*]                 100     -81.0     23     19     0%
    u_bank                 g_lane[*]                 160     -77.8     25     94     3%
    port reqN              g_ingress[*]                7     -66.1     15    133     8%
    u_addr                 u_tag                       6     -19.1     22    153     7%

Causes, for the RTL:

- ``retN_ready`` to every ``u_stall.stall_q`` clone. The stall's next state is
  one cone for all six clones, reached from four ready pins spread over the
  whole north edge, with 470 ps after the port budget. Wire makes up 15% of
  the path (up to 294 um), and the cone is still 12 cells deep. After the repair
  it is the worst path of the block (+18.8 ps), so it is the first to break
  when the clock tree and the wires are real.
- ``reqN_valid`` to ``u_arb.write_count_q``, 17 cells after a 500 ps input
  budget. The arbiter's write count reads the port valid in the same cycle;
  the ingress buffer could register it instead.
- ``reqN_valid`` into the ingress buffers, 15 cells after the same budget.
- The filter lanes, ``h1_q`` to ``color_q`` (vertical lerp and rounding),
  23 cells within 19 um: logic depth.
- ``u_bank`` texel selects to ``h0_q``/``h1_q`` through the crossbar and the
  horizontal lerp, 25 cells: logic depth, the path that registering decoded
  selects in the bank stage would shorten.

Checks
------

- ``scripts/check_floorplan.py``: pass. ``make fpcheck-bad``: the checker
  fails on ``pt_in[0]`` moved to the north edge, on a cut DEF and on a missing
  one, as it must. The floorplan check inside the flow fails (exit 1) on the
  database before the power grid, whose supply pins are on no net.
- Equivalence (``make equivalence``): the placed netlist equals the RTL with ``scan_en`` at 0
  and the scan outputs removed.
- ``signoff run --early`` on the placed DEF: lock, placement (taps), exceptions,
  constrained and sdc pass in both modes.
- ``scan_en`` has a tree of 10 buffer levels to 19,901 scan enables.

Not checked: the clock tree, routing, hold with a real clock, IR drop and the
power grid's vias against the DRC deck.

.. image:: place_layout.png

.. image:: place_density.png
