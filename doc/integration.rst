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
pass-through input on the east edge and is not covered by our views. The cluster
routes no signal over the block. On M9 it connects only its supply to the
block's supply pins.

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
insertion delay. The cluster's tree must deliver ``clk`` to the block's pin
early by that amount, so that the port registers switch with the cores' and
the L1's flops. Every output comes from a flop, and no path runs combinationally
from an input to an output.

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
several cores asked for is delivered to all of them in one cycle, after the
first edge at which all of their readies were high. Until then the result
waits, and a core that holds its ready low also holds back results for the
other cores.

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
two cycles, in every cycle, through reset and stalls, and the bus has no reset
or handshake of its own. The neighbour's L2 return path must count these two
cycles.

Reset
-----

``rst_n`` is synchronous to ``clk`` and must stay low for at least 4 cycles. It
is taken at the south edge. From the second cycle after the first low edge
until the first cycle after it rises, no request is accepted, no result or line
request is offered, and no credit is pulsed. Requests may be accepted again from
the second cycle after ``rst_n`` rises. The interface specification gives these
cycles exactly. The cluster must hold the L1 side of the
fill link in reset for the same cycles, as above.

Test
----

Scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``, of equal length
within one flop. In functional mode ``scan_en`` and ``test_mode`` are 0. In scan
shift both are 1, and ``clk`` runs at 100 MHz. ``test_mode`` holds every clock
gate open. Chains 0 to 5 hold 2,193 flops and chains 6 and 7 hold 2,192, in
the routed netlist. Chains 0 to 5 invert from input to
output and 6 and 7 do not. The order of the flops within a chain follows the
clock leaves of the built tree, so a pattern generator must read the chains
from the routed netlist, not from the placed one. ``make scan-sim`` traces and
flushes every chain of the final netlist.

Supply
------

VDD and VSS are brought out as 19 pins each on M9, 1.6 um wide and 10.8 um
apart, running the height of the block, on the block's M8 and M9 mesh. The
cluster must feed every one of them along its length, because the block's IR
figure holds each pin at the supply voltage over its whole length. The
specification's static drop limit of 2% per rail applies inside the block,
measured from these pins. Drops add through the
hierarchy, so the drop in the cluster grid up to the block's pins counts on top
of it, and the cluster must budget its own share of the chip total with the
block's 2% already spent.

For the cluster's own IR analysis, each of the four data macros draws 4 mW and
each of the four tag macros 1.5 mW at 1 GHz. The block's total power, from the
workload run on the routed netlist, is given in the run table.

Hand-off views
--------------

``make views`` builds the views from the last routed database of the block
(``6_final.odb`` and its SPEF) as it stands, without running any stage of the
layout again. The views are written to ``build/views``.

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
       M9 and the threshold implants), with each pin cut out
   * - Liberty SS, FF
     - ``gelada_tmu_SS.lib``, ``gelada_tmu_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with the
       clock insertion delay to the port registers
   * - netlist
     - ``gelada_tmu.v``
     - the routed Verilog netlist, with scan chains in place and without tap,
       fill and decap cells
   * - SPEF
     - ``gelada_tmu.spef``
     - parasitics extracted from the routed block, with the net names of the
       netlist
   * - SDC
     - ``gelada_tmu_func.sdc``, ``gelada_tmu_shift.sdc``
     - the block's constraints for ``func`` and ``shift``
   * - pin order
     - ``gelada_tmu_pins.tsv``
     - every pin with its direction, edge, layer and offset

The abstract's obstructions cover the whole die, and each pin is cut out of
its layer's obstruction with one spacing around it (0.024 um on M4 and M5,
0.04 um on M9), so that a router can reach every pin.

Each Liberty model is written in a session of its own, with only that
corner's libraries loaded, because with both corners loaded the fast model
takes the slow clock-to-output times. The models are timed in functional
mode from ``constraints/views.sdc``, which differs from ``func.sdc`` only in
leaving out the input driving cell. The model would otherwise count that
cell on the clock port into every arc. ``scan_en`` and ``test_mode`` are held
at 0, so they carry no timing arcs. The insertion delay appears as the clock
tree path of ``clk``, and every output has an early and a late arc from
``clk``, apart from ``fill_req_addr[5:0]``, which are tied low.

The SPEF view is the final report's extraction, and the netlist keeps the
database's net names, so the two read together without a mismatch.

The SDC views are written by the layout tool from ``func.sdc`` and
``shift.sdc`` on the routed block, with both corners loaded as in the layout.
The port budgets in them name the register nearest the mean clock arrival of
the routed tree as their reference pin.

The pin order table has one row per pin shape, ordered north, east, south,
west and then the supply pins over the block. Offsets are in um, measured to
the middle of the pin from the west end of the north and south edges, from
the south end of the west and east edges, and from the west edge for the
supply pins. The last line gives the row count.

``make views-check`` reads every view but the GDS, SPEF and SDC, and fails on
any file that is missing or cannot be parsed. It requires the following:

- Every port of the netlist is in the LEF, in both Liberty models and in the
  pin order, with the same direction and bus width.
- The LEF has VDD and VSS on M9 alone, and obstructions on M1 to M9.
- Each Liberty model has its corner's voltage and temperature and a clock
  pin ``clk``.
- Every clock-to-output arc and the clock insertion delay are shorter at FF
  than at SS.

``make views-check-bad`` passes only when the check fails on an abstract with
one pin left out, on a cut Liberty model and on a missing LEF.

The block is not signed off until the run table says so, and views built before
then carry the state of the last routed run.
