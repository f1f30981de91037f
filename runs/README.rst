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
   * - `release_1_0.rst <release_1_0.rst>`_, release 1.0, 2954fcb, the
       sixth layout rebuilt unchanged in a clean clone
     - routed, extracted
     - +7.5
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 13,261
   * - `release_1_1.rst <release_1_1.rst>`_, release 1.1, 51c2323, the
       sixth layout rebuilt unchanged in a clean clone; hold from the port
       budgets' reference register that sign-off takes
     - routed, extracted
     - +7.5
     - 0
     - +9.4
     - 0 (global route)
     - 0
     - 13,261
   * - `ir_share.rst <ir_share.rst>`_, grid 1 (tag macro grid, M8 every
       2.7 um), 36d5e65, global route
     - global route, estimated
     - -9.2
     - -44.0
     - +11.2
     - 0 (global route)
     -
     -
   * - `release_1_2.rst <release_1_2.rst>`_, release 1.2, bbf6ee0, grid 1
       built in a clean clone (flow's final report; sign-off +14.5 and +7.9)
     - routed, extracted
     - +5.5
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - 13,305
   * - `release_1_3.rst <release_1_3.rst>`_, base with 60 spare islands,
       working build (flow's final report on OpenRCX; sign-off +3.5 and
       +6.3)
     - routed, extracted
     - +2.3
     - 0
     - +7.1
     - 0 (global route)
     - 0
     - 13,304
   * - `release_1_3.rst <release_1_3.rst>`_, no-attach ECO on 15 spares,
       working build (sign-off +3.6 and +6.2)
     - routed, extracted
     - +2.2
     - 0
     - +7.1
     - 0 (global route)
     - 0
     - 13,304
   * - `release_1_4.rst <release_1_4.rst>`_, split-quad mend, first run,
       working build (stopped after global route)
     - global route
     - -8.5
     - -31.8
     - +8.7
     - 1 (global route, M4)
     - not routed
     -
   * - `release_1_4.rst <release_1_4.rst>`_, M4 reserve 0.05, working build
       and clean clone, the same DEF (flow's final report on OpenRCX;
       sign-off +5.9 and +6.8)
     - routed, extracted
     - +5.3
     - 0
     - +6.3
     - 0 (global route)
     - 0
     - 13,349

Overflow is the global placer's final density overflow, or the global
router's where marked. Routed runs time with propagated clocks.

``signoff.csv`` holds sign-off's main figures of the release 1.4 layout
(routed DEF sha256 18946db2...). It was renewed by ``signoff run
signoff/gelada_tmu.toml --only bench,size,placement,routing,power,slack
--record`` on the working build of that layout, which the clean clone rebuilt
byte for byte. The record check compares later runs with it.

``route_release_1_4.png`` is drawn by ``flow/images.tcl`` (``IMAGE_ROUTED``)
from the routed DEF of the release 1.4 layout and reduced to eight colours by
``scripts/png_palette.py``; ``route_release_1_3.png`` and
``route_release_1_2.png`` are the earlier releases', drawn the same way. The
history of the releases is in `releases.rst <releases.rst>`_.

Other records: `stall_broadcast.rst <stall_broadcast.rst>`_ (stall and
broadcast nets and the equivalence runs of release 1.1, generated by ``make
stall-record``) and `cluster_trial.rst <cluster_trial.rst>`_ (the cluster
trial of the abstract). `own_checks.rst <own_checks.rst>`_ records the own
checks on the first placed database. `audit_third.rst <audit_third.rst>`_ records the third
attempt at the sign-off audit on the release layout, and
`flat_timing_reference.rst <flat_timing_reference.rst>`_ the cause and fix of
the flat timing's SS hold gap. `search_cost.rst <search_cost.rst>`_ measures
what one timer search from an input costs, the unit of the audit's port
census. `flat_timing_extraction.rst <flat_timing_extraction.rst>`_ gives the
cause and fix of the flat timing's TT and FF hold gap (the flow's extraction).
`drc_sweep.rst <drc_sweep.rst>`_ records the DRC sweep by seed on the release
1.2, 1.3 and 1.4 layouts, and ``drc_sweep_1_3.json`` and
``drc_sweep_1_4.json`` are the outputs of ``scripts/drc_windows.py --json``
on the release 1.3 and 1.4 sweeps (the windows of each seed).
