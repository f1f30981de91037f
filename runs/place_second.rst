Placement at PendDepth 4 after the RTL timing fixes
====================================================

The RTL of commit 6de3801 (PendDepth 4, the return-ready stall split into a
need vector and an early term, the filter difference formed in FH, the row
shift prepared before AG1, one-hot texel selects) went through ``make ci`` in a
clean clone with an empty build folder, as CI runs it. The whole target took
12 minutes 43 seconds on 8 threads, with the sign-off function checks, the
flow through placement, equivalence and the early sign-off run all passing.

Synthesis gave 69,956 cells (10,797.9 um2, 12,076.7 um2 with scan flops) and
17,542 flops in 133 clock gates, with no SLVT cell. The floorplan came out at
210.384 x 140.400 um (aspect 1.498) and a starting utilization of 53.26%, and
the eight chains hold 2,192 or 2,193 flops each.

The paths that led the first placement are gone from the top of the list. The
return-ready stall path, the write numbering and the filter's vertical stage
no longer fail before repair::

    from                   to                      paths  worst ps  cells     um  wires
    u_bank                 g_lane[*]                  98     -36.8     20     87     2%
    u_addr                 u_tag                       6     -23.8     26    152     5%
    g_lane[*]              g_lane[*]                  14     -19.1     23     27     1%
    u_addr                 u_addr                      9     -11.5     23     84     2%
    u_tag                  u_stall                     4      -3.0     21    222     6%

.. list-table::
   :header-rows: 1

   * - step
     - first placement (cf43174, PendDepth 6)
     - this run (6de3801, PendDepth 4)
   * - WNS before repair, SS
     - -103.9 ps
     - -36.8 ps
   * - TNS before repair, SS
     - -9,575.6 ps
     - -1,555.0 ps
   * - WNS after the placement repair, SS
     - +18.8 ps
     - +26.2 ps
   * - worst hold, FF, ideal clock
     - +12.6 ps
     - +13.8 ps
   * - cells after synthesis
     - 72,841
     - 69,956

The worst remaining path is the horizontal filter stage, from the one-hot
texel selects through the crossbar into the row difference (20 cells). It is
met after the sizing repair, but the clock tree will take part of the margin.
Nothing after placement was run in this record.

Later run with the routing blockage
-----------------------------------

The clean-clone ``make ci`` of commit 5a38196 (11 minutes 21 seconds, all
checks passing) places with the 50% blockage over the middle of the north
band that the first routed layout needed (see "First routed layout"). It
spreads the ingress and arbiter logic, so the worst path before repair is
-51.0 ps, one picosecond past the -50 ps aim, and +26.4 ps after the
placement repair, with +13.3 ps of hold at FF.
