First routed layout
===================

The RTL of commit 60ff3c9 at PendDepth 4 went through synthesis, floorplan
and placement with ``make place``, and on to a routed GDS with ``make route``.
The netlist has 69,956 cells (10,797.9 um2, 12,076.7 um2 with scan flops),
17,542 flops and 133 clock gates. The die is 210.384 x 140.400 um at 53.3%
starting utilization, and placement closed setup at +26.4 ps after its
repair, with ideal clocks.

Two layouts were routed from the same placement. The first went through the
full sign-off run, which found that seven of the eight SRAMs were clocked
from behind clock gates. The second is built with that fixed and with the
clock slew limits, and has not met setup yet.

Clock tree
----------

The tree enters at ``clk`` on the south edge and is built for the registers
and clock gates alone, on M5 wire estimates (``set_wire_rc -clock -layer
M5``), with 40 ps of skew and a 45 ps slew aim at register pins at SS. The
eight SRAM clock pins leave the clock net before the tree is built
(``flow/cts_pre.tcl``), because the tree builder would otherwise put them on
a tree of their own ahead of the registers. ``flow/cts_post.tcl`` then gives
each SRAM a BUFx6f of its own on a tree net near the macro, chosen so that
the SRAM clock arrives just before the earliest register that drives its
inputs. The SDC is read again, so that the port budgets count from the mean
register arrival, and timing is repaired at SS and FF with a hold margin of
10 ps.

In the first layout the tap could be any tree net, and most of the near ones
lie behind clock gates. Sign-off's equivalence check caught it::

    fail macros: 7 of 448 macro inputs differ from the synthesised netlist:
    u_tag.g_copy[1].g_way[1].u_mem.u_macro/clk, ...

and the gate-level runs of the bench failed with wrong texels from the first
returns on. The taps are now taken from the free tree alone, with an even
count of inverters, and ``scripts/clock_report.py`` fails on a macro behind
a gate.

The clock report on the first layout also found 32 buffer inputs over 60 ps
at SS. The worst, 99 ps at SS and 65.6 ps at TT, was the root buffer, which
the tree builder puts in the middle of the registers, some 80 um from the
pin, with only the port's driving cell in front of it. The second layout has
a BUFx12 at the pin, and a 55 ps limit on every clock net
(``set_max_transition -clock_path``) for the inner nets, whose slew the
``-max_slew`` of the tree builder does not bind. A limit of 45 ps, tried
first, made the tree 45 ps deeper, and the 5% derates on the longer branches
cost some 40 ps of setup.

Routing
-------

With the platform's flat layer adjustment of 0.25 the global route
overflowed only on horizontal edges in the middle of the north band, where
the request buses of the four cores converge on the ingress muxes and the
arbiter, and the return data leaves them. Every such edge still had free
tracks. Lowering the reserve of M2 alone moved the overflow without removing
it, and three changes did:

- M4 to M7, whose pin access is easy, keep a reserve of 0.10
  (``flow/grt_pre.tcl``).
- A blockage at 50% density over the middle fifth of the top 12 um steers
  global placement (``flow/place_pre.tcl``). It comes off before
  legalization (``flow/place_post.tcl``), since the placement check rejects
  the tap cells under it.
- The repairs at global route add about 2,600 cells, and the incremental
  update of their nets left one track over on one or two edges where the
  full route before them had none. All nets are routed again at the end of
  the stage (``flow/grt_post.tcl``), and the flow stops on any overflowing
  edge in that route's report.

The tightest area is then the top of the channel between banks 0 and 1,
where the bank addresses enter (121% of what detailed routing can fill, no
edge over). Over the bank row and the central column no edge overflows.
Detailed routing ended with no violation after six rounds in both layouts,
and again after the ECO. ASAP7 has no antenna rules, so the antenna step
checks nothing. Fill cells fill every row. The kit has no metal fill rules,
so there is no density fill. The GDS is merged by KLayout with pins on
datatype 2 and labels on 251, and the flow's DRC deck, which reads the
drawn metal, passed without a copy of the pins to another datatype.

``flow/eco.tcl`` (``make eco``) repairs setup on the routed database with the
final extraction of each corner, to a margin of 5 ps, and hold with no
margin, routes the changed nets and writes the database back for the final
report and the GDS.

Results
-------

Flow figures are from the final report stage, with the flow SDC (scan
inputs free), the extraction read for each corner, setup at SS and hold at
FF. Sign-off figures are its own extraction, by mode and corner.

.. list-table::
   :header-rows: 1

   * - layout
     - WNS ps
     - TNS ps
     - hold ps
     - GRT overflow
     - router DRC
     - clock pins over 60 ps (SS / TT)
     - IR drop, flow (SS)
   * - first, after ECO
     - +0.2
     - 0
     - +9.6
     - 0
     - 0
     - 32 / 1
     - 11.8% VDD, 12.3% VSS
   * - second, no ECO
     - -42.6
     - -2,457.7
     - +1.4
     - 0
     - 0
     -
     -
   * - second, after ECO
     - -29.3
     - -1,660.4
     - +2.7
     - 0
     - 0
     - 3 / 0
     - 13.9% VDD, 14.2% VSS

Sign-off of the first layout (``build/signoff/full``), func mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS ps
     - hold WNS ps
   * - SS
     - -0.003 (one endpoint)
     - met
   * - TT, FF
     - met
     - met (+0.9 worst of all)

Shift mode met setup and hold at all three corners. The only failing path
is ``ret0_ready`` to the enable of ``u_ret.g_port[0].u_port_icg``, whose
clock arrives some 180 ps before the mean register arrival that the port
budget counts from::

    402.6  clock network delay (propagated)   (launch, port budget)
    224.9  clock network delay (propagated)   (capture at the gate)
    -54.7  library setup time
      0.2  slack (MET)                         (flow, after the ECO)

Clock tree of the second layout, by ``make clock-report`` on the final
extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion ps
     - skew ps
     - gated / free mean ps
     - SRAM clocks ps
     - worst slew ps
   * - SS
     - 418.5 to 462.9
     - 44.4
     - 433.8 / 431.6
     - 4 to 52 ps before the earliest register
     - 74.3 (SRAM tap buffer input)
   * - TT
     - 291.1 to 317.3
     - 26.2
     - 303.0 / 302.1
     -
     - 48.5
   * - FF
     - 217.5 to 239.5
     - 21.9
     - 230.1 / 229.4
     -
     - 35.8

Area is 17,087 um2 of cells and macros (59% of the core), with 1,222 clock
buffers and 24,328 repair buffers and inverters, some 13,500 of them for hold buffers.
The flow's power at SS with default activity is 98.2 mW.

What failed or went unchecked
-----------------------------

- Setup of the second layout misses by 29.3 ps (flow) after the ECO. The
  worst paths run from the bank words to the filter lanes (``word_r`` to
  ``hd_q`` and ``h0_q``), which met in the first layout, and into the tag
  SRAM addresses. The SRAMs on the free tree arrive up to 52 ps before their
  earliest register, where the gated taps of the first layout were 12 to
  28 ps before it. The
  cause is not yet separated from the deeper tree.
- Three clock pins of the second layout are over 60 ps at SS (two SRAM tap
  buffers on one long net, and the CLK of ``g_lane[0].u_filt.u_fv_icg``). TT
  is within the limit.
- The flow's static drop is 11.8 to 14.2% at SS, fed from the M9 pins,
  against the specification's 2% at TT. The worst cells sit in the channel
  between banks 2 and 3, where the filter lane logic is placed. Sign-off's
  ir and power checks could not run on the first layout, because the
  workload failed on its netlist.
- The structure check fails on six constant outputs (``fill_req_addr[0]`` to
  ``[4]`` and one more), which the configuration does not list.
- The full sign-off run of the first layout had not ended after 60 minutes
  (its audit of both modes at SS was still running), so the checks that
  come after it are not recorded here. The second layout has no sign-off
  figures yet; its quick run (slack and electrical) follows the full run.
- The views target is not written.

The picture shows the signal wiring of the first layout over its macros.

.. image:: route_layout.png

Quick sign-off of the second layout
-----------------------------------

A sign-off run of slack, electrical and clocks on the second layout
(``build/signoff/quick2``) was stopped after 40 minutes, before it had
finished the other modes and corners and the clock check. What it had
judged::

    PASS  electrical   13 of 13 items passed, 970 s
    fail setup/func/SS: -0.030371 ns (at least 0), ret0_ready to
         u_ret.g_port[0].u_port_icg.u_cell/ENA; 71 of 35653 endpoints miss,
         by 0.292 ns in all

So the second layout misses func setup at SS by 30.4 ps on 71 endpoints,
in line with the flow's -29.3 ps. Hold, shift mode, the other corners and
the clock check of this layout were not judged.
