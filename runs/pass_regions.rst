Pass-through stage regions
==========================

The two pass-through stages must sit near their own pins (stage 1 within
25 um of the west edge, stage 2 within 25 um of the east edge), so that each
keeps about 400 ps of its 550 ps port budget for the wire to the pin and the
full cycle goes to the crossing of the bank row. Without guidance the timing
driven placer pulled both stages towards the middle, where the rest of the
logic is.

Cause and fix
-------------

The floorplan script finds the 288 flops behind ``pt_in`` and the 288 in front
of ``pt_out`` by tracing the port nets through buffers, and holds each set in
an inclusive region along its edge, spanning the bank row height. The scan
swap rebuilds every flop, so it puts each scan flop back into the group of the
flop that it replaces; without that the regions were empty and had no effect.

The first regions were 20 um wide. The placer keeps other cells out of a
region, so the two side bands held only 105 um2 of flops each (8% full) and the
density map showed them black. The regions are now 6 um wide.

All three runs below place the netlist of commit cf43174 and are compared
before the placement-stage setup repair, which closes all of them.

.. list-table::
   :header-rows: 1

   * - regions
     - farthest stage flop from its edge
     - failing pass-through paths
     - WNS ps
     - TNS ps
     - failing endpoints
     - WNS after repair ps
   * - none
     - 213.6 um
     - 3 (-21.7 ps, 314 um of wire)
     - -98.1
     - -2,758.6
     - 161
     - +19.5
   * - 20 um
     - 21.1 um
     - 0
     - -76.7
     - -7,785.1
     - 285
     - not run
   * - 6 um
     - 7.1 um
     - 0
     - -103.9
     - -9,575.6
     - 296
     - +18.8

Notes
-----

- The worst path differs between the runs, and none of the three worst paths
  touches the pass-through: ``req0_valid`` into the arbiter without regions,
  the same path with 20 um regions, and ``ret0_ready`` into the stall clones
  with 6 um regions. TNS rises with the regions mostly in the filter lanes and
  on bank-to-lane paths, whose places move when the placement changes. These
  paths are logic depth, and the repair at placement closes them in every run.
- ``scripts/check_floorplan.py`` holds the stages to 25 um of their edges.
  The run without regions fails it (209.2 um and 213.6 um).
- Hold was not judged here: the clocks are still ideal.
