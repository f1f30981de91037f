Sixth routed layout: hold buffers
=================================

The fifth layout (commit 4b58a40) met timing with 14,443 hold buffers for
17,542 flops, some 15% of its placed cells. The sixth layout keeps the frozen
RTL, the floorplan and every constraint, and changes only how the scan chains
are ordered and which cells hold repair may use. It is built at commit
5269e52, first in a work folder and again by ``make signoff`` in a clean clone
at the same commit, which gave the same routed netlist.

Hold buffers by class
---------------------

``make hold-classes`` (``scripts/hold_classes.py``) follows each chain of
cells named ``hold<N>`` from its driver to the pins that it serves, and
books it to one class: a scan link (every pin behind it is a scan input, fed
from a flop), an SRAM input, a port (through the port buffer), or a register
path.

To find the causes, the fifth layout was timed at FF with sign-off's
extraction, in a scratch session of the layout tool, and took each chain's
delay off its endpoint's slack:

- Scan links. Of the 17,534 links only 4,670 joined two flops of one clock
  leaf, because the chains were stitched by place before the tree existed.
  Unbuffered links within one leaf had 12.4 ps of hold slack at least and
  24.2 ps as median. 96% of the buffered links crossed leaves, and without
  their buffers their median slack was +4.3 ps, under the flow's 10 ps
  margin.
- Ports. The inputs are held at a minimum delay of 0 from the mean register
  arrival, so their paths need some 12 to 20 ps (median -11.5 ps without the
  buffers). This is the interface budget, and it stays. The repair met it
  with BUFx2 and BUFx4 (14 and 19 ps at FF), 2.7 cells a chain.
- Register paths and SRAM inputs. Their median slack without the buffers
  was +11.4 and +9.9 ps. The SRAM tap is chosen so that the macro's clock
  arrives just before the earliest register that drives it. An earlier tap
  would help the SRAMs' 50 ps hold, but the setup into the tag macros'
  address is the tightest SRAM path (+12.5 ps at SS, an estimate), so the tap
  stays where it is.
- The ECO of the fifth layout added 1,269 buffers at a hold margin of 0 on
  ends that already met hold, which the router pads for coupling and
  variation unless told not to.

Fixes
-----

- After the tree, ``flow/scan_order.tcl`` orders each chain leaf by leaf.
  Every chain keeps its flops and both ends, and still goes up the west half
  of its strip and down the east half. A leaf takes the place of its centre
  on that path, and within a leaf each flop is followed by the nearest one
  left. Links within one leaf rose from 4,544 to 16,126, and the link wire
  from 44.7 to 63.3 mm. All eight chains flush in ``make scan-sim`` on the
  final netlist.
- Hold repair may use the HB delay cells (HB1xp67 to HB4xp67). An HB4xp67
  gives 35 ps at FF in the area of a BUFx4. The repair took HB1xp67 for
  3,126 of the 4,320 cells.
- The ECO's hold repair leaves the ends that meet the margin alone. On the
  sixth layout it found no hold miss and added nothing.

The first order put each leaf at the mean position of its flops in the old
chain. A leaf that lay across the middle of a strip was visited on the way
up and on the way down, so its mean fell near the top of the strip. The link
wire rose to 119.9 mm, and the global route ended with one edge over
capacity. Placing each leaf by its centre cured that.

Before and after
----------------

Sign-off figures of the fifth layout are from its whole run; those of the
sixth from the whole run of ``make signoff`` in the clean clone
(``build/signoff/full``). Power is the workload at TT, with 44.7 mW of the
macros' budget, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth layout (4b58a40)
     - sixth layout (5269e52)
   * - hold buffers: scan links
     - 8,700
     - 805
   * - hold buffers: ports
     - 3,771
     - 2,335
   * - hold buffers: register paths
     - 1,872
     - 1,111
   * - hold buffers: SRAM inputs
     - 100
     - 69
   * - hold buffers in all (tree, global route, ECO)
     - 14,443 (9,892, 3,282, 1,269)
     - 4,320 (2,283, 2,037, 0)
   * - placed cells
     - 94,881
     - 84,021
   * - cell area um2
     - 14,008.9
     - 13,149.5
   * - leakage at TT, mW
     - 1.083
     - 1.080
   * - workload power at TT, mW (estimate)
     - 68.71
     - 68.22
   * - setup WNS at SS, func / shift, ps
     - +14.8 / +6,456.3
     - +15.4 / +6,445.8
   * - hold WNS at FF, func / shift, ps
     - +8.2 / +8.2
     - +9.0 / +9.0

The worst func SS path still ends at an ingress clock-gate enable
(``req2_valid`` into ``g_ingress[2].u_ingress.u_second_icg``). With 15.4 ps
in hand it was left alone.

Sign-off and own checks
-----------------------

``make signoff`` in the clean clone took 99 minutes. Its sign-off run passed
24 checks and left the four audit-bound checks open at their time-out
(313 ports reached in func, 334 in shift). It failed the record check only
because ``runs/signoff.csv`` still held the fifth layout's figures (cell area
13,150 against 14,009 um2, wire 747,403 against 723,005 um); a run with
``--record`` on the same build then renewed the file, with the verdict
SIGNOFF OPEN (24 checks passed, the four audit-bound checks open). The early run on the routed DEF passed
sdc, constrained and exceptions in 392 s. The clock report, SLVT share, stall
report, scan shift, views and their check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth layout
   * - IR drop, workload at TT (estimate)
     - 1.73% (12.1 mV)
   * - DRC beyond the stock markers, LVS
     - 0, pass
   * - utilization after routing
     - 57.0%
   * - clock skew SS / TT / FF
     - 31.9 / 25.2 / 22.7 ps
   * - worst clock-pin slew SS / TT / FF
     - 53.3 / 40.5 / 38.6 ps
   * - port registers from their mean
     - at most 18.3 ps (SS)
   * - stall clones, descriptor copies, weights
     - 113.3, 118.9, 655.2 ps

The SRAMs have a typical view only, derated by 10% at SS and FF, so the
slacks of their paths are estimates (``make sram-margins``, flow
extraction):

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - FF
     - what it bounds
   * - setup into the data pins (tag address)
     - +25.9 ps
     - +423.7 ps
     - growth of the SRAM setup time
   * - setup out of ``rd_out``
     - +316.4 ps
     - +528.2 ps
     - growth of the SRAM clock-to-output delay
   * - hold into the data pins
     - +102.0 ps
     - +21.2 ps
     - growth of the SRAM hold time
   * - hold out of ``rd_out``
     - +149.9 ps
     - +169.7 ps
     - shrinking of the SRAM clock-to-output delay

Flat timing failed one item. At SS it reads hold 2.7 ps above sign-off
(23.1 against 20.5 ps, on ``fill_rsp_data[197]`` into
``u_miss.g_slot[3].beat_q[197]``), over its 2 ps bar, in both modes. With
sign-off's own extraction it still reads 2.5 ps above, so the two timers
differ on this port path and the parasitics do not. At FF, where hold binds,
they agree within 0.1 ps. The item stays listed as ``flat_timing_hold_SS``.

Lines from the reports
----------------------

::

    4_1_cts.log  [INFO FLW-0915] scan_order: 17534 links, 4544 within one leaf before and 16126 after;
                 44718 um of links before, 63308 after; 192 repeaters removed
    4_1_cts.log  Found 2106 endpoints with hold violations. Inserted 2283 hold buffers.
    5_1_grt.log  Found 475 endpoints with hold violations. Inserted 2037 hold buffers.
    6_eco.log    No hold violations found.

Not checked here
----------------

- Leakage fell by 3 uW only. It was not split by cell to find why.
- The scratch timing session that split the fifth layout's buffers by
  their slack is not part of the flow. Only ``make hold-classes`` is.

.. image:: route_sixth.png
