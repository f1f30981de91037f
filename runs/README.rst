Runs
====

Each row is a run of the flow on the full design; the records beside this file
give the runs that decided something. Timing is at SS with ideal clocks, hold
at FF. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
   * - `synth_first.rst <synth_first.rst>`_, PendDepth 6
     - synthesis
     - +6 (estimate)
     -
     -
     -
     -
     - 11,533
   * - `pass_regions.rst <pass_regions.rst>`_, no regions
     - placement, before repair
     - -98.1
     - -2,758.6
     -
     -
     -
     -
   * - `pass_regions.rst <pass_regions.rst>`_, 20 um regions
     - placement, before repair
     - -76.7
     - -7,785.1
     - +14.0
     -
     -
     -
   * - `place_first.rst <place_first.rst>`_, before repair
     - placement
     - -103.9
     - -9,575.6
     - +13.9
     - 0.099
     - not routed
     - 12,979
   * - `place_first.rst <place_first.rst>`_, after repair
     - placement
     - +18.8
     - 0
     - +12.6
     - 0.099
     - not routed
     - 13,353
   * - `place_second.rst <place_second.rst>`_, 6de3801, before repair
     - placement
     - -36.8
     - -1,555.0
     -
     -
     - not routed
     -
   * - `place_second.rst <place_second.rst>`_, 6de3801, after repair
     - placement
     - +26.2
     - 0
     - +13.8
     -
     - not routed
     -
   * - `route_first.rst <route_first.rst>`_, first layout, after ECO
     - routed, extracted
     - +0.2
     - 0
     - +9.6
     - 0 (global route)
     - 0
     - 13,930
   * - `route_first.rst <route_first.rst>`_, second layout, after ECO
     - routed, extracted
     - -29.3
     - -1,660.4
     - +2.7
     - 0 (global route)
     - 0
     - 13,816
   * - `route_fifth.rst <route_fifth.rst>`_, fourth layout, after ECO
     - routed, extracted
     - +5.1
     - 0
     - +9.0
     - 0 (global route)
     - 0 (router), 38 (sign-off, M7 width)
     - 14,191
   * - `route_fifth.rst <route_fifth.rst>`_, fifth layout, after ECO
     - routed, extracted
     - +5.0
     - 0
     - +8.6
     - 0 (global route)
     - 0
     - 14,120
   * - `route_sixth.rst <route_sixth.rst>`_, scan order by mean position
     - global route (stopped)
     -
     -
     -
     - 1 (global route)
     - not routed
     -
   * - `route_sixth.rst <route_sixth.rst>`_, sixth layout, 5269e52, after ECO
     - routed, extracted
     - +7.5
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 13,261

Overflow is the global placer's final density overflow, or the global
router's where marked. Routed runs time with propagated clocks.

``signoff.csv`` holds sign-off's main figures of the sixth layout. It is
written by ``signoff run signoff/gelada_tmu.toml --record`` (verdict OPEN, 24
checks passed, the four audit-bound checks open), and the record check
compares later runs with it.
