Own checks on the placed database
=================================

Sign-off measures neither the threshold mix, nor the stall and broadcast
nets, nor a scan shift through the chains, so the project checks these with its own scripts. All
figures below were taken on the placed database (``3_place.odb`` and
``3_place.def``, 77,497 standard cells and 17,542 scan flops), before the
clock tree was built. The database was copied aside first, so that all three
checks saw the same placement while the flow went on. Clocks are ideal and wires
are estimated from placement. The stall and broadcast report will be run again
on the routed database with its SPEF.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result on the placed database
     - broken input, expected failure
   * - ``vt-share``
     - ``scripts/vt_share.py``
     - pass, SLVT 0.00%
     - ``vt-share-bad``: two of three cells made SLVT, a cut DEF, a missing one
   * - ``stall-report``
     - ``flow/stall_broadcast.tcl``, ``scripts/stall_broadcast.py``
     - 110 nets found, worst slack +125.6 ps
     - ``stall-report-bad``: a stall clone left out, a cut table, a missing
       one
   * - ``scan-sim``
     - ``scripts/scan_shift.py``, ``scripts/cell_models.py``,
       ``tb/scan_shift_tb.sv``
     - pass, 8 chains of 2,192 and 2,193 flops, no mismatch
     - ``scan-sim-bad``: one scan input tied low, a missing netlist

Each ``*-bad`` target passes only when its check exits with the expected code
and prints the expected message. All of them passed. Every check exits 2 when
an input is missing, cut short or cannot be read.

Starting utilization and aspect ratio are already reported by
``scripts/check_floorplan.py`` (53.26% of a 28,785 um2 core, aspect 1.498 on
this floorplan), so there is no separate script for them.

Threshold mix
-------------

Tap cells and macros are not counted. The flow offers only RVT and LVT cells
(``ASAP7_USE_VT``), so the SLVT limit of 28% is met by construction for now.

.. list-table::
   :header-rows: 1

   * - threshold
     - cells
     - share
   * - SLVT
     - 0
     - 0.00%
   * - LVT
     - 32,413
     - 41.82%
   * - RVT
     - 45,084
     - 58.18%

Stall and broadcast nets
------------------------

Each net is named by the register that drives it. The slack is the worst setup
slack at SS of all paths through the register's output, in functional mode.
The D slack is that of the paths into the register. Depth counts the levels of
buffers and inverters from the register to its farthest load, and sinks are
the loads at the leaves, scan inputs included.

- Stall clones are ``u_stall.stall_q[0]`` to ``[5]``.
- Descriptor copies are the per-pixel registers ``u_desc.log2_width_q``,
  ``log2_height_q``, ``clamp_u_q`` and ``clamp_v_q`` (40 bits).
- Weights are ``u_tag.tcmp_wx_q`` and ``tcmp_wy_q`` (64 bits), which fan out
  to the pending buffer and to the bank stage ahead of the filter lanes.

.. list-table::
   :header-rows: 1

   * - stall clone
     - slack ps
     - D slack ps
     - depth
     - sinks
   * - 0 (north)
     - +222.0
     - +46.7
     - 2
     - 23
   * - 1 (centre)
     - +125.6
     - +52.8
     - 1
     - 4
   * - 2 (west banks)
     - +270.5
     - +44.9
     - 2
     - 5
   * - 3 (east banks)
     - +327.5
     - +46.3
     - 0
     - 4
   * - 4 (south)
     - +444.1
     - +45.3
     - 1
     - 7
   * - 5 (return)
     - +255.8
     - +39.4
     - 1
     - 6

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - worst slack ps
     - worst D slack ps
     - deepest tree
     - most sinks
   * - stall clones
     - 6
     - +125.6
     - +39.4
     - 2
     - 23
   * - descriptor copies
     - 40
     - +194.4
     - +365.3
     - 2
     - 26
   * - weights
     - 64
     - +693.3
     - +711.9
     - 1
     - 6

The report records slack and marks a late net, and it fails only when a named
net is missing or the table cannot be read, because sign-off judges slack.

Every net has positive slack at placement without an added stage and without
staggering the stall. The smallest margin is at the inputs of the stall clones
(39.4 ps), where ``retN_ready`` arrives. The report was also run on the routed
database of the previous flow run, with its SPEF, to try the routed path.
There the clones 0 and 5 were late at their D inputs (-3.4 ps and -0.3 ps),
while the nets themselves kept +127.7 ps, and the deepest stall tree had 4
levels. The clone inputs are therefore the paths to watch after routing.

Scan shift
----------

The netlist is written from the database without tap cells. The script traces
each chain from ``scan_in`` to ``scan_out`` through the scan inputs and any
buffers or inverters, and checks its length against the stitching rule (the
17,542 flops split into 8 chains, the first ones one flop longer). Every scan
flop has only QN, so a chain of odd length inverts.

The kit's Verilog models of the cells are built on UDP tables, which Verilator
does not read. ``scripts/cell_models.py`` therefore writes a model of each cell
that the netlist uses from its Liberty function into the build folder at run
time. The clock gates use ``tb/cells/ICGx1_ASAP7_75t_R.v`` and the SRAMs the
models in ``tb/macros``.

With ``scan_en`` and ``test_mode`` high and a 10 ns clock, the testbench shifts
a 32-bit LFSR sequence of twice the chain length into every chain and compares
``scan_out`` with it after exactly the chain's length.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - scan_out
     - bits compared each
     - mismatches
   * - 0 to 5
     - 2,193
     - inverted
     - 4,386
     - 0
   * - 6, 7
     - 2,192
     - not inverted
     - 4,384
     - 0

With the 1000th scan input of the netlist tied low, the check failed as it
should. The trace stopped in chain 6 after 980 flops, and the flush of that
chain, simulated at its expected length, mismatched in 2,189 of 4,384 bits and
followed ``scan_in`` at no delay.

::

  FAIL: chain 6 ends after 980 flops at net _002423_, which reaches no scan input and not scan_out[6]
  FAIL: 2192 of 17542 scan flops are on no traced chain
  SCAN SHIFT FAIL: 1 of 8 chains

Compiling the netlist in Verilator took about 4.5 minutes on 4 threads the
first time, and the shift itself ran in about 2 seconds.

Later databases
---------------

The targets take the placed database by default. The routed one is given on
the command line.

::

  make stall-report REPORT_ODB=$(ORFS_RESULTS)/6_final.odb REPORT_SPEF=$(ORFS_RESULTS)/6_final.spef
  make scan-sim SCAN_ODB=$(ORFS_RESULTS)/6_final.odb
  make vt-share VT_DESIGN=$(ORFS_RESULTS)/6_final.def

Open items
----------

- The stall and broadcast report, the threshold mix and the scan shift have
  not been run on the routed database of this placement yet.
- The scan shift runs with ideal clocks and zero delays, so it shows the
  chains' connections and order, not their hold timing, which the shift-mode
  timing covers.
