First synthesis at full size
============================

The RTL of commit cf43174 ("Add the back-end RTL and the top level") was
synthesized at the default ``PendDepth`` of 6, and again at 4 and 8, with
``make synth`` (``PEND_DEPTH=4`` and ``8`` in their own build folders). The
flat netlist is the one that is laid out. The split by unit comes from a second
build that keeps every module, so its unit figures add up to a little more
than the flat totals, and the logic that the build moves across module borders
is booked to the top level.

Totals
------

Cells are standard cells without the eight SRAM macros (3,160.1 um2). The
scan area counts every flop at the size of its SDFH twin, as the floorplan
does.

.. list-table::
   :header-rows: 1

   * - PendDepth
     - cells
     - area um2
     - area with scan um2
     - flops
     - clock gates
   * - 4
     - 68,858
     - 10,584.3
     - 11,858.4
     - 17,477
     - 133
   * - 6
     - 72,841
     - 11,532.9
     - 12,983.6
     - 19,901
     - 167
   * - 8
     - 76,783
     - 12,427.6
     - 14,055.6
     - 22,333
     - 201

Each pending entry costs about 1,980 cells, 1,210 flops and 460 um2. All three
depths lie well above the planned 50,000 cells, and 4 comes nearest
(38% over). At depth 6 the units other than the pending buffer hold about
58,000 cells, so the estimate is missed by the rest of the design as much as
by the pending buffer. The flops map to DFFHQN only (x1, x2 and x3, LVT and
RVT), each with an SDFH twin. No SLVT cell is used. The synthesis estimate of
the layout meets the 1.0 ns clock at depth 6 with 6 ps to spare.

By unit at PendDepth 6
----------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area um2
     - flops
   * - tmu_pend
     - 1
     - 14,950
     - 3,476.8
     - 9,495
   * - tmu_filt
     - 2
     - 18,236
     - 2,270.5
     - 672
   * - top level (logic between units)
     - 1
     - 12,044
     - 1,180.7
     - 0
   * - tmu_bank
     - 1
     - 4,738
     - 781.5
     - 1,371
   * - tmu_miss
     - 1
     - 3,692
     - 711.8
     - 1,575
   * - tmu_ingress
     - 4
     - 4,218
     - 702.9
     - 1,676
   * - tmu_ret
     - 1
     - 3,644
     - 619.1
     - 1,437
   * - tmu_tag
     - 1
     - 3,973
     - 523.7
     - 779
   * - tmu_arb
     - 1
     - 1,928
     - 416.2
     - 1,114
   * - tmu_addr
     - 1
     - 1,637
     - 225.3
     - 309
   * - tmu_desc
     - 1
     - 1,082
     - 224.4
     - 627
   * - tmu_addr_px
     - 4
     - 1,771
     - 210.1
     - 256
   * - tmu_pt
     - 1
     - 864
     - 180.6
     - 576
   * - tmu_stall
     - 1
     - 57
     - 7.1
     - 7
   * - tmu_reset
     - 1
     - 7
     - 2.1
     - 7

Notes
-----

- The commit message of cf43174 gives about 69,800 cells. The count here is of
  every instance in the flat netlist, tie cells and buffers included.
- The outline of the layout follows from the depth-6 row: 12,983.6 um2 of
  cells and 3,160.1 um2 of macros at 53% give a die of 216.4 x 144.2 um.
