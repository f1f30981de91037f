GELADA-TMU integration notes
============================

GELADA-TMU is delivered as one hard block, and the same block is placed in all
four clusters. Each instance serves the four shader cores of its cluster on the
north edge, takes texel lines from the adjacent cluster L1 on the south edge,
and carries the neighbouring cluster's 288-bit L2 return bus from west to east.
These notes give what the cluster owner needs to place, connect, time and power
it. The behaviour at the ports is specified in the interface specification.

Placement
---------

The block is closed in orientation R0 only. A mirrored instance would put the
pass-through input on the east edge and is not covered by the block's views. The
abstract closes M1 to M9 over the whole block, so the cluster routes no signal
and no strap of its own over it. On M9 it joins its supply to the block's
supply pins and nothing else.

Keep a channel free of cells along each edge, because the pins use every
other track of their layer (M5 on the north and south edges, M4 on the west
and east) and each needs its own track to leave the edge. The block's own
cluster trial kept 10 um on every side and routed all 2,272 signal pins on
M2 to M7 without a violation (``make cluster-trial``, runs record
``cluster_trial.rst``). The trial is the project's own, and acceptance of the abstract in
the cluster floorplan is the cluster owner's.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - layer
     - ports
   * - north
     - M5
     - cores 0 to 3 from west to east, each as request (``reqN_*``, 206 pins)
       then return (``retN_*``, 138 pins)
   * - south
     - M5
     - ``fill_req_*`` and ``fill_rsp_*`` in the middle, with ``clk``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
       ``scan_out[7:0]`` beside them
   * - west
     - M4
     - ``pt_in[287:0]``, level with the block's middle
   * - east
     - M4
     - ``pt_out[287:0]``, level with ``pt_in``

Exact pin positions are in the pin order view. Each core's request and return
groups should face that core's own routing channel in the cluster, so that the
500 ps outside budget is not spent on detours.

Timing
------

The block is timed with its clock tree built, and port budgets count from the
mean arrival of ``clk`` at its port registers. The Liberty models carry that
insertion delay as the clock tree path of ``clk``. The cluster's tree must
deliver ``clk`` to the block's pin early by that amount, so that the port
registers switch with the cores' and the L1's flops. Every output comes from a
flop, and no path runs combinationally from an input to an output.

.. list-table:: Clock insertion delay of the release 1.4 layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - measure
     - SS
     - TT
     - FF
   * - model's clock tree path at the smallest input transition, min and
       max (rise / fall)
     - 311.8 / 328.3, 408.7 / 435.7 ps
     -
     - 170.6 / 175.2, 229.8 / 237.2 ps
   * - arrival at the 17,543 registers, from the clock report
     - 427.5 to 471.4 ps
     - 297.7 to 334.9 ps
     - 224.5 to 258.5 ps
   * - mean arrival at the registers
     - 445.6 ps
     - 313.9 ps
     - 240.1 ps

The clock report drives ``clk`` through a BUFx4 as the block's SDC does, and
the models are written without a driving cell, which accounts for most of the
difference between the two rows. The port registers lie within 24.8 ps of
their mean at SS (20.0 at TT, 17.5 at FF), and skew at the registers is 43.8,
37.2 and 34.0 ps at SS, TT and FF.

.. list-table:: Functional port budgets (delay outside the block)
   :header-rows: 1
   :widths: 34 14 14 38

   * - ports
     - input
     - output
     - partner
   * - ``reqN_*``, ``retN_*``
     - 500 ps
     - 500 ps
     - shader cores across the cluster
   * - ``fill_*``
     - 400 ps
     - 400 ps
     - adjacent cluster L1
   * - ``pt_in``, ``pt_out``
     - 550 ps
     - 550 ps
     - far neighbour
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_*``
     - 500 ps
     - 500 ps
     - cluster
   * - all ports in scan shift
     - 3.0 ns
     - 3.0 ns
     - tester, at 100 MHz

The minimum delay outside the block is taken as 0 on every port.

Return protocol
~~~~~~~~~~~~~~~

``retN_ready`` is an early ready, which lets the block drive the return ports
from flops. When it is high at an edge, core N must take a result in the next
cycle if ``retN_valid`` is high then. Once a core raises ``retN_ready``, it must
keep it high until a result has been delivered on its port. A result that
several cores asked for is delivered to all of them in one and the same cycle,
which follows an edge at which all of their readies were high. Until then the
result waits, and a core that holds its ready low also holds back results for
the other cores.

Fill link
~~~~~~~~~

The fill link is reset with the block. While ``rst_n`` is low, the L1 must
return its credit count to 4, ignore ``fill_req_valid`` and
``fill_rsp_credit``, and drop every outstanding response. The block ignores
``fill_rsp_valid`` then, and sends no credit pulse after reset, so the L1 must
not expect one for beats it sent before. The L1 returns lines in request order,
beat 0 before beat 1, and sends a beat only while it holds a credit.

Pass-through
~~~~~~~~~~~~

``pt_out`` in cycle t equals ``pt_in`` in cycle t - 2. The latency is exactly
two cycles, in every cycle of functional mode, through reset and stalls, and
the bus has no reset or handshake of its own. The neighbour's L2 return path
must count these two cycles.

Reset
-----

``rst_n`` is synchronous to ``clk`` and must stay low for at least 4 cycles
(4 consecutive edges at which it is low). It is taken at the south edge and
registered twice inside the block. Let edge k be the first edge with ``rst_n``
low and edge m the first edge after it with ``rst_n`` high. The interface
specification gives these cycles exactly, and the ports behave as below.

.. list-table:: Ports during reset
   :header-rows: 1
   :widths: 36 64

   * - ports
     - from cycle k + 2 until cycle m + 1
   * - ``reqN_ready``
     - low, so no packet is accepted; high again at the earliest in cycle m + 3
   * - ``reqN_valid`` and the request fields
     - ignored, because ready is low
   * - ``retN_valid``
     - low, and every result not delivered by cycle k + 1 is dropped
   * - ``retN_data``, ``retN_tag``
     - undefined, to be read only with ``retN_valid``
   * - ``retN_ready``
     - ignored
   * - ``fill_req_valid``
     - low, and every line request in flight is dropped
   * - ``fill_req_ready``
     - ignored
   * - ``fill_rsp_valid`` and ``fill_rsp_data``
     - ignored
   * - ``fill_rsp_credit``
     - low, with no pulse for beats taken before reset
   * - ``pt_in``, ``pt_out``
     - unaffected, still exactly two cycles apart
   * - ``scan_in``, ``scan_out``
     - ``scan_out`` follows the last flop of its chain

The cluster must hold the L1 side of the fill link in reset for the same
cycles, as above.

Test
----

Scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``, of equal length
within one flop. In functional mode ``scan_en`` and ``test_mode`` are 0. In scan
shift both are 1, and ``clk`` runs at 100 MHz. ``test_mode`` holds every clock
gate open. Chains 0 to 6 hold 2,193 flops and chain 7 holds 2,192, in the
routed netlist of the release 1.4 layout. Chains 0 to 6 invert from input to
output and chain 7 does not. The order of the flops within a chain follows the
clock leaves of the built tree, so a pattern generator must read the chains
from the routed netlist, not from the placed one. ``make scan-sim`` traces and
flushes every chain of the final netlist.

Shift runs at 100 MHz, with 3.0 ns outside the block on every port. On the
release 1.4 layout the shift paths inside the block have 6,435.5 ps of setup
slack at SS and the hold slack of the functional mode (+6.8 ps at FF). ``scan_en`` and ``test_mode`` are held
at 1 by case analysis in the shift SDC, so their own timing at the switch
between shift and capture is given by the models: both Liberty models carry
setup and hold arcs from ``clk`` for ``scan_in``, ``scan_en`` and
``test_mode`` and clock-to-output arcs for ``scan_out``, in the same models as
the functional arcs. The cluster times its chains and its scan enable tree
against these arcs.

.. list-table:: Scan arcs in the models, over their input transitions and loads
   :header-rows: 1
   :widths: 22 26 26 26

   * - pin
     - arc
     - SS
     - FF
   * - ``scan_in``
     - setup, hold
     - -301.9 to -123.1, 225.9 to 407.0 ps
     - -168.2 to -68.9, 129.2 to 227.2 ps
   * - ``scan_en``
     - setup, hold
     - -114.1 to 22.9, 233.6 to 363.0 ps
     - -38.9 to 39.4, 113.6 to 188.7 ps
   * - ``test_mode``
     - setup, hold
     - -94.0 to 29.1, 154.6 to 280.1 ps
     - -45.0 to 29.6, 71.9 to 148.7 ps
   * - ``scan_out``
     - clock to output
     - 12.5 to 952.1 ps
     - 5.6 to 464.9 ps

The arcs count from the block's ``clk`` pin and include its insertion delay,
so the hold values are large and positive. They are met where the cluster's
tree leads the block's pin by the insertion delay, as above.

Supply
------

VDD and VSS are brought out as 19 pins each on M9, 1.6 um wide and 10.8 um
apart, over the core's height (from 1.071 to 139.329 um), on the block's M8
and M9 mesh. A VDD pin and the VSS pin beside it are 1.6 um apart. The
cluster joins them with its own M9 straps, laid on the pins' columns and
drawn into the block through the open column that the abstract leaves around
each pin: 1 um on the outer side, and at most 0.6 um toward the other net's
pin, so that the cluster's straps keep M9's 1.0 um wide-metal spacing. The
cluster's M8 stays outside the block. The cluster must feed every pin along
its length, because the block's IR figure holds each pin at the supply
voltage over its whole length.

The specification's static drop limit is 2% per rail, and the drops of the
levels add. The block takes at most 1.0% (7.0 mV of 0.7 V) from its M9 pins
to any pin inside, at sign-off's workload and corner, and sign-off judges
that share as a goal. The cluster grid and everything above it keep the
other 1.0% (7.0 mV) from the bumps to the block's pins. The grid of
release 1.2 and later uses 0.533% (3.73 mV, VSS) and 0.517% (3.62 mV, VDD),
at the tag macros, within its share (runs/ir_share.rst; the same figures on
the release 1.4 layout). Release 1.1's grid used 1.73% and left 0.27%
(1.9 mV) for the cluster.

For the cluster's own IR analysis, each of the four data macros draws 4 mW and
each of the four tag macros 1.5 mW at 1 GHz.

Power
-----

On the workload run of the routed netlist of release 1.4 at 1 GHz and TT, the
block draws 68.3 mW: 44.7 mW in the eight macros (with their budget above),
4.0 mW in the clock tree, 8.6 mW in registers, 10.9 mW in logic, and 1.08 mW
of it leakage. These
figures are estimates (see below), and leakage at SS was not measured.

Hand-off views
--------------

``make views`` builds the views from the last routed database of the block
(``6_final.odb`` and its SPEF of each corner) as it stands, without running any stage of the
layout again, and ``make signoff`` builds them after the sign-off run. The
views are written to ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - view
     - file
     - contents
   * - GDS
     - ``gelada_tmu.gds``
     - the full layout with the SRAM macros merged
   * - LEF
     - ``gelada_tmu.lef``
     - abstract with the signal pins on the edges, VDD and VSS on M9, and
       obstructions over the whole block on every layer that it uses (M1 to
       M9 and the threshold implants), with each pin cut out and the supply
       pins' columns open on M9
   * - Liberty SS, FF
     - ``gelada_tmu_SS.lib``, ``gelada_tmu_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with the
       clock insertion delay to the port registers
   * - netlist
     - ``gelada_tmu.v``
     - the routed Verilog netlist, with scan chains in place and without tap,
       fill and decap cells
   * - SPEF SS, FF
     - ``gelada_tmu_SS.spef``, ``gelada_tmu_FF.spef``
     - parasitics extracted from the routed block at each Liberty model's
       corner, with the net names of the netlist
   * - SDC
     - ``gelada_tmu_func.sdc``, ``gelada_tmu_shift.sdc``
     - the block's constraints for ``func`` and ``shift``
   * - pin order
     - ``gelada_tmu_pins.tsv``
     - every pin with its direction, edge, layer and offset
   * - manifest
     - ``gelada_tmu_manifest.tsv``
     - the commit and layout of the views and the sha256 of each

The abstract's obstructions cover the whole die, and each pin is cut out of
its layer's obstruction with one spacing around it, so that a router can
reach every pin. On M4 and M5 that is 0.024 um, and 0.072 um on the outer
side of the first and last pin of each run, which faces a wide obstruction.
On M9 the block holds nothing but its supply straps, and each supply pin's
column is open from the north edge to the south edge, 1 um to each side, so
that a cluster strap can be drawn onto the pin from outside.

Each Liberty model is written in a session of its own, with only that
corner's libraries and that corner's SPEF loaded, because with both corners loaded the fast model
takes the slow clock-to-output times. The models are timed from
``constraints/views.sdc``, which leaves ``scan_en`` and ``test_mode`` free and
leaves out the input driving cell. The model would otherwise count that cell
on the clock port into every arc. With the test inputs free, the models carry
the scan arcs beside the functional ones, and the functional arcs are the same
as in models timed with both inputs at 0 (within 0.05 ps on the sixth layout).
Every input but ``clk`` has a setup and a hold arc from ``clk``, the insertion
delay appears as the clock tree path of ``clk``, and every output has an early
and a late arc from ``clk``, apart from ``fill_req_addr[5:0]``, which are tied
low.

Each view names the commit and the routed layout that it was built from, in a
comment on its first line (``built from commit ... layout 6_final.def sha256
...``) or, in the GDS, in the library name (``GELADA_TMU_`` with the first 12
digits of both). ``gelada_tmu_manifest.tsv`` repeats the stamp and gives the
sha256 of every view. The layout's sha256 is the one that sign-off lists among
its inputs, so a view can be traced to its sign-off run.

The SPEF views are sign-off's extraction, which the final report also reads:
OpenRCX with the platform's rules file, written once a corner
(``6_final_SS.spef`` and ``6_final_FF.spef``). The rules file holds a single
model, so the two carry the same parasitics. Each Liberty model is timed on
its own corner's SPEF. The netlist keeps the database's net names, so it
reads together with either SPEF without a mismatch.

The SDC views are written by the layout tool from ``func.sdc`` and
``shift.sdc`` on the routed block, with both corners and their SPEFs loaded
as in the final report.
The port budgets in them name the register nearest the mean clock arrival of
the routed tree as their reference pin.

The pin order table has one row per pin shape, ordered north, east, south,
west and then the supply pins over the block. Offsets are in um, measured to
the middle of the pin from the west end of the north and south edges, from
the south end of the west and east edges, and from the west edge for the
supply pins. The last line gives the row count.

``make views-check`` parses the LEF, the Liberty models, the netlist and the
pin order, reads the stamps of all views, and fails on any file that is
missing or cannot be parsed. It requires the following:

- Every port of the netlist is in the LEF, in both Liberty models and in the
  pin order, with the same direction and bus width.
- The LEF has VDD and VSS on M9 alone, and obstructions on M1 to M9.
- Each Liberty model has its corner's voltage and temperature and a clock
  pin ``clk``.
- Every input but ``clk`` has a setup and a hold arc from ``clk`` in both
  models, the scan inputs included, and every output that is not tied has an
  early and a late clock-to-output arc.
- Every clock-to-output arc and the clock insertion delay are shorter at FF
  than at SS.
- Every view names the same commit and layout as the manifest, and every view
  matches its sha256 in the manifest.

``make views-check-bad`` passes only when the check fails on an abstract with
one pin left out, on a model whose scan inputs have no arcs, on a LEF without
its stamp, on a cut Liberty model and on a missing LEF.

Estimates
---------

The SRAMs have only a typical view, which is derated by 10% at SS and FF. All
figures that rest on it are estimates: the slack of paths into and out of the
macros, the macro arcs inside the models, the macros' share of the power, and
the IR drop, which takes the macro currents from the budgets above. The power
is also an estimate in that its activity comes from one workload run of the
testbench. The register and logic slacks, the clock figures and the abstract
are read from the extracted layout.

Open items
----------

The block is not signed off. These items are open, each with its reason.

- Sign-off's ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` checks do
  not finish: their audit session traces each port twice, one timer search a
  port, and needs about 7.3 hours a mode on this block, so it ends at its
  time-out. This is a limit of the sign-off command on a block of this size,
  and the items stay open. The early sign-off run on
  the routed layout passes ``sdc``, ``constrained`` and ``exceptions``, and
  the clock report stands in for ``clocks``.
- The cluster trial clocks the outside registers from an ideal clock, so no
  cluster tree or skew is in its result. It takes the models' spread between
  the minimum and maximum clock tree path (76 ps at SS) as early against late
  clock, which is more than the 32 ps of skew at the block's registers.
- The SRAM figures are estimates (see Estimates).
