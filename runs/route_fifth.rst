Fourth and fifth routed layouts
===============================

Both layouts are built by ``make signoff`` from a clean build folder, with the
RTL frozen at commit 2d1ffc3 (PendDepth 4, 69,729 cells after synthesis,
17,542 flops, 133 clock gates). The fourth was built at commit 7290d2c and
went through a whole sign-off run. The fifth, at commit 4b58a40, carries the
fixes that run called for and is the layout that the views are written from.

What changed after the second layout
------------------------------------

- The return port clock gates took ``retN_ready`` into their enables. A
  gate's clock arrives some 170 to 180 ps before the mean register arrival
  that the port budget counts from, so this path missed by 30.4 ps at func
  SS. The data and tag registers are read only with ``retN_valid``, so their
  gates now open for every result that a port waits for, and the waiting
  registers' gate for every final result (``rtl/tmu_ret.sv``). The bench
  passed all 12 runs after each change.
- The grid pitches were halved: M5 every 2.7 um, M6 every 5.4 um, M7, M8 and
  M9 every 10.8 um. Rebuilt on the second layout's cells, the flow's
  analysis fell from 11.6% to 2.4% at SS. Wider M6 straps cost horizontal
  tracks and left single edges over capacity at the bank row's corners, and
  wider M7 straps broke the deck's maximum width (below).
- The top 3.24 um of the core are held to 40% in global placement, because
  the 1,376 north-edge pins, two tracks apart, overflowed single M2 edges.
- Each SRAM clock now runs through a buffer at its tap and a second one at
  the SRAM pin. A single buffer at either end left 62 to 74 ps of slew at SS.
- The clock port keeps a net named ``clk``, so that the netlist and the SPEF
  name the same clock nets.
- The port nets are dont_touch from global placement on, after timing repair
  had put an OA332 gate straight on ``ret0_ready`` in the fourth layout.
- The global route is judged by the last congestion table of the stage,
  because its congestion report keeps an earlier route's markers when the
  last route has none. With M7 at 0.544 um, one M6 edge beside a strap
  stayed one track over the 10% reserve, so M6 keeps 5%, the straps already
  taking 12% of it.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - layout
     - overflow
     - router DRC
     - setup before / after ECO ps
     - hold after ECO ps
     - flow IR at SS, VDD / VSS
   * - fourth (7290d2c)
     - 0
     - 0
     - +2.1 / +5.1
     - +9.0
     - 1.87% / 1.97% (110 mW)
   * - fifth (4b58a40)
     - 0
     - 0
     - +5.0 (ECO margin reached)
     - +8.6
     - 2.11% / 2.30% (112 mW)

Setup and hold are the flow's view at SS and FF with its own extraction. The
flow's IR analysis feeds the grid at points where M8 straps cross the M9 pins
and uses its default activity, so it reads higher than sign-off.

The fifth layout has 17,280 um2 of cells and macros (60% of the core), 1,174
clock buffers, 26,422 repair buffers and inverters, and some 14,400 hold
buffers (9,892 after the tree, 3,282 at global route and 1,269 in the ECO,
most of the last padding endpoints that met hold narrowly).

Clock tree of the fifth layout (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion ps
     - skew ps
     - port registers ps
     - worst clock-pin slew ps
   * - SS
     - 409.6 to 442.1
     - 32.5
     - 412.5 to 441.4, mean 426.4
     - 53.4
   * - TT
     - 284.9 to 308.2
     - 23.3
     - 286.7 to 308.2, mean 297.1
     - 38.9
   * - FF
     - 213.6 to 234.9
     - 21.3
     -
     - 36.0

Sign-off of the fourth layout
-----------------------------

``build/signoff/full`` of the fourth layout passed lock, size, placement,
design, structure, grid, bench, macros, crossings, coverage, lvs, equiv,
parasitics, slack, corners, rtl, routing, power, gatesim, ir, mutants and
goals. Setup was +12.8 ps at func SS and hold +7.9 ps at FF, power 68.8 mW
(44.7 mW of it the macros' budget) and IR 1.53%. It failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ret0_ready
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 38 of 'Max. horizontal width of M7 : 640nm' ...

Both are fixed in the fifth layout (port nets held, M7 straps 0.544 um).

sdc, exceptions, clocks and constrained ended in an error::

    error run: openroad had not finished after 60 minutes (patience = 3 triples
    every time-out); see .../timing/func/SS/audit.log

The audit session behind them traces paths from each of the 2,272 ports in
turn. By hand, with the same timer, the same layout and constraints, one such
search took 9.6 s (``fill_rsp_data[0]``) and 8.9 s (``req0_u[3]``), and 11.1 s
with the reference pin taken out of the input delay, so the session needs
some six hours a mode. The early run groups the bits of a bus and passes sdc,
constrained and exceptions on the placed layout in CI. These four stay in
signoff/pending with reasons that start with 'tool:'; the clock report
stands in for the clock check, including the port registers' spread.

Sign-off of the fifth layout
----------------------------

``make signoff`` on the fifth layout (87 minutes, ``build/signoff/full``)
passed lock, size, placement, design, structure, grid, bench, macros,
crossings, coverage, equiv, lvs, parasitics, electrical, slack, corners, rtl,
power, routing, ir, gatesim, drc, mutants and goals. sdc, exceptions, clocks
and constrained ended at the audit's time-out as before, and record found no
row yet (a run with ``--record`` wrote runs/signoff.csv afterwards).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
     - flat timing setup / hold ps
   * - func
     - SS
     - +14.8
     - +17.6
     - +5.0 / +16.4
   * - func
     - TT
     - +147.9
     - +15.1
     - +147.7 / +15.1
   * - func
     - FF
     - +217.7
     - +8.2
     - +217.7 / +8.6
   * - shift
     - SS
     - +6,456.3
     - +17.6
     - +6,451.2 / +16.4
   * - shift
     - TT
     - +6,619.8
     - +15.1
     - +6,618.6 / +15.1
   * - shift
     - FF
     - +6,714.5
     - +8.2
     - +6,713.7 / +8.6

No endpoint fails in any mode or corner, so every TNS is 0. The flat timing
(``make flat-timing``, the routed netlist with the flow's SPEF) agrees within
its 10 ps and 2 ps tolerances; the flow's extraction reads func SS setup
9.8 ps worse here. The worst func SS setup path runs from an ingress head
register into another port's ingress clock-gate enable, whose clock arrives
early like the return gates'.

Other figures: power 68.7 mW on the workload at TT (44.7 mW the macros'
budget, 34.4 internal, 11.3 switching, 1.1 leakage, 3.7 in the clock tree),
IR drop 1.73% (12.1 mV) on the worse rail from the M9 pins, 0 DRC violations
beyond the stock markers, 723,005 um of signal wire and 958,047 vias, 94,881
placed cells, utilization 60.0%. The own checks on this layout:

::

    check_floorplan: starting utilization 53.24% of a core of 28785 um2
    PASS: SLVT 0.00% of 94881 cells <= 28%     (LVT 38.10%, RVT 61.90%)
    stall clones       6 nets  worst slack 104.1 ps  depth 3
    descriptor copies 40 nets  worst slack  89.6 ps  depth 2
    weights           64 nets  worst slack 634.5 ps  depth 2
    scan_shift: chain 0, 2193 flops, inverting, 4386 bits checked, 0 mismatches
    clock_report: every clock pin within 60 ps, port registers within 30 ps of their mean
    FLAT TIMING PASS: setup within 10 ps and hold within 2 ps of sign-off in every mode and corner
    VIEWS CHECK PASS

.. image:: route_fifth.png

What failed or went unchecked
-----------------------------

- sdc, exceptions, clocks and constrained cannot run in a whole sign-off run
  on this block (above).
- The flow's own IR analysis reads 2.11% and 2.30% at SS on the fifth
  layout, from points on the pins and with default activity.
