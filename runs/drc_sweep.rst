DRC sweep by seed
=================

On ASAP7, sign-off's drc check runs the flow's KLayout deck on 66 of the
die's 330 windows, a fifth of them, and ``--seed N`` draws another 66. Each
release records runs of ``signoff run signoff/gelada_tmu.toml --only drc
--seed N``, each in its own folder ``build/signoff/drc_seedN``, until every
window has been checked once. ``make drc-sweep`` runs the seeds of
``DRC_SEEDS`` three at a time with ``-j 4`` each, and ``scripts/drc_windows.py``
then names the windows of every run and forms their union. It exits 1 when a
window is left unchecked or a run failed, and 2 when a report or window file
cannot be read.

On the release 1.4 layout the same 25 seeds check 327 of the 330 windows,
every run with 0 violations. Left unchecked are ``x06y06`` and ``x06y07``,
wholly inside bank 1, and ``x01y14`` on the north edge, which the seeds drew
on release 1.3 but none of them draws on the new layout. No further seed was
run (see Release 1.4 below).

On the release 1.3 layout 25 seeds check 329 of the 330 windows, every run
with 0 violations. The one window left, ``x06y06`` inside bank 1, was drawn by
none of the 252 seeds read. On the release 1.2 layout 20 seeds checked 314
windows. In both cases ``scripts/drc_windows.py`` fails on the sweep, and the
miss stays listed.

Windows
-------

The die of 210.384 x 140.400 um is cut into 22 columns and 15 rows of
9.563 x 9.360 um. The script names a window ``xCCyRR`` by its column from the
west and its row from the south, so ``x00y00`` is at the south-west corner
and ``x21y14`` at the north-east one.

A run writes one GDS for each window it draws (``drc/windowK.gds``, K = 0 to
65, largest first) and the deck's markers for it (``windowK.lyrdb``). The
file holds the wires within about 0.6 um of the window and the cells that
reach into it. ``report.json`` gives only the count, in the note "the deck
ran on 66 of the die's 330 windows; --seed draws others", and the result of
the check, and it does not record the seed, which the script takes from the
folder's name. The script therefore places each window file on the window
that holds the centres of most of its shapes, leaving out shapes larger than
a window (straps, the die outline). In release 1.2's runs that window held
68% of the shapes or more, against at most 17% for any other. A file that cannot
be placed this way, two files on one window, a missing window or marker
file, runs on different layouts, and a report without the drc check or its
note all stop the script with exit 2.

The draw
--------

* Seed 0 is the default. On both layouts the full and release runs of
  ``make signoff`` drew the same 66 windows as a run with ``--seed 0``.
* A seed draws the same windows again on the same layout. On release 1.3
  the windows of every seed run in full (31 seeds) were first read from a
  run stopped early, and the full run then drew the same 66. On release 1.2
  the same held for 22 seeds.
* The draw also depends on the layout. On an earlier layout of the same die
  the default run shared 59 of its 66 windows with release 1.2's. Release
  1.3's base differs from release 1.2's by the spare cells and the ECO's
  wires, and there the seeds of release 1.2's sweep drew 63 to 65 of the
  same windows each. Their union on release 1.3 is again 314 windows, but
  one differs (``x14y09`` in place of ``x06y09``). The union must therefore
  be checked again on every new layout.
* The draw is not uniform. Over the 252 seeds read on release 1.3, a window
  outside the banks was drawn in 21% of them on average, but the 16
  windows that lie wholly inside the four banks, where there are no cells
  and only the top-level wires and straps over the macros, were drawn
  45 times in all (1.1% per window and seed). Release 1.2 gave
  1% over 45 seeds. Windows with few cells are drawn less often in general:
  on release 1.2, those with 1 to 300 cells (fill included) in 7% of the
  seeds, and those with over 700 in 29%.

Release 1.4
-----------

The runs used the seeds of ``DRC_SEEDS`` as chosen on release 1.3, each
``signoff run signoff/gelada_tmu.toml --only drc --seed N --out
build/signoff/drc_seedN -j 4`` on the working build of the release 1.4
layout (routed DEF sha256 18946db2..., the same as the clean clone's), seed
1 alone and then two at a time, 14:02 to 16:52 UTC, beside ``make signoff``
and the release run. Each
took 11 to 15 minutes. ``scripts/drc_windows.py`` on the 25 folders
(``runs/drc_sweep_1_4.json`` is its ``--json`` output)::

   seed 1: drc pass, 0 violations, 736 s, 66 windows, 66 new
   seed 5: drc pass, 0 violations, 849 s, 66 windows, 56 new
   ...
   seed 138: drc pass, 0 violations, 775 s, 66 windows, 3 new
   seed 202: drc pass, 0 violations, 768 s, 66 windows, 1 new
   union: 327 of 330 windows checked
   FAIL: 3 windows never checked: x01y14 x06y06 x06y07
   DRC WINDOWS FAIL

Seed 1 drew 63 of the windows that it drew on release 1.3, so the draw moved
with the layout again, and seed 29 added no window. The two bank windows are
drawn as seldom as before. ``x01y14`` holds cells and wires like any window
outside the banks, so a few more seeds would likely cover it; they were not
run, because the work had to land. ``make drc-sweep-bad`` passes on these
folders.

Release 1.3
-----------

The sweep ran on the release 1.3 candidate's layout, in the clean clone at
d2ebbca with the build of its ``make signoff`` (the ECO's routed GDS sha256
fa5f9ab643af…, DEF db26f077de56…). Every run judged those two files.

Choice of seeds
~~~~~~~~~~~~~~~

Seeds 0 to 235 and 1000 to 1015 were read from runs stopped once the window
files were written (174 to 309 s each, three to seven at a time). Seeds were run in
full while the reading went on, each time those that added most windows to
the seeds already run or queued, starting with release 1.2's first four
(1, 5, 17 and 8). Three seeds were run for a window over the banks that no
other seed had drawn: 1007 (``x03y06``), 202 (``x15y06``) and 213
(``x18y09``). In all, 31 seeds were run in full. Six of them (7, 10, 19, 40,
47 and 62) are covered by the others, so ``DRC_SEEDS`` leaves them out, and
every seed that is left checks at least one window that no other seed of the
list checks. The reading stopped at 252 seeds, with ``x06y06`` still undrawn,
because a run takes about 25 minutes and the work had to land.

Results
~~~~~~~

The table gives the seeds in the order of ``DRC_SEEDS``, with the windows
each adds to the union of those above it. The runs went three at a time from
22:20 to 02:57 UTC, beside the stopped runs and, until 00:32, the audit
retry (runs/release_1_3.rst). Each took 18.6 to 25.5 minutes (``drc`` is the
check's own time, ``run`` the whole command).

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - new
     - union
     - drc, violations
     - stock markers
     - drc s
     - run min
   * - 1
     - 66
     - 66
     - 66
     - pass, 0
     - 77,705
     - 1361
     - 22.8
   * - 5
     - 66
     - 55
     - 121
     - pass, 0
     - 78,045
     - 1226
     - 20.5
   * - 13
     - 66
     - 45
     - 166
     - pass, 0
     - 76,711
     - 1270
     - 21.2
   * - 1007
     - 66
     - 32
     - 198
     - pass, 0
     - 76,084
     - 1524
     - 25.5
   * - 60
     - 66
     - 25
     - 223
     - pass, 0
     - 79,275
     - 1389
     - 23.2
   * - 15
     - 66
     - 20
     - 243
     - pass, 0
     - 77,144
     - 1417
     - 23.7
   * - 18
     - 66
     - 18
     - 261
     - pass, 0
     - 76,234
     - 1344
     - 22.4
   * - 51
     - 66
     - 14
     - 275
     - pass, 0
     - 78,205
     - 1300
     - 21.7
   * - 17
     - 66
     - 11
     - 286
     - pass, 0
     - 77,677
     - 1192
     - 19.9
   * - 8
     - 66
     - 7
     - 293
     - pass, 0
     - 76,695
     - 1206
     - 20.1
   * - 11
     - 66
     - 7
     - 300
     - pass, 0
     - 78,246
     - 1179
     - 19.7
   * - 24
     - 66
     - 5
     - 305
     - pass, 0
     - 78,351
     - 1392
     - 23.3
   * - 84
     - 66
     - 4
     - 309
     - pass, 0
     - 77,770
     - 1194
     - 19.9
   * - 21
     - 66
     - 3
     - 312
     - pass, 0
     - 78,277
     - 1404
     - 23.5
   * - 30
     - 66
     - 3
     - 315
     - pass, 0
     - 77,181
     - 1284
     - 21.4
   * - 119
     - 66
     - 3
     - 318
     - pass, 0
     - 77,822
     - 1111
     - 18.6
   * - 72
     - 66
     - 2
     - 320
     - pass, 0
     - 77,409
     - 1241
     - 20.7
   * - 213
     - 66
     - 2
     - 322
     - pass, 0
     - 77,974
     - 1436
     - 24.0
   * - 63
     - 66
     - 1
     - 323
     - pass, 0
     - 78,049
     - 1378
     - 23.0
   * - 29
     - 66
     - 1
     - 324
     - pass, 0
     - 79,202
     - 1365
     - 22.8
   * - 12
     - 66
     - 1
     - 325
     - pass, 0
     - 80,362
     - 1363
     - 22.8
   * - 36
     - 66
     - 1
     - 326
     - pass, 0
     - 76,659
     - 1318
     - 22.0
   * - 110
     - 66
     - 1
     - 327
     - pass, 0
     - 76,340
     - 1215
     - 20.3
   * - 138
     - 66
     - 1
     - 328
     - pass, 0
     - 76,602
     - 1156
     - 19.3
   * - 202
     - 66
     - 1
     - 329
     - pass, 0
     - 76,776
     - 1528
     - 25.5

The six seeds left out passed as well with 0 violations (74,580 to 78,533
stock markers, 20.1 to 23.9 minutes). The stock markers are those of the 14
rules that stock blocks break too, which sign-off does not judge. The script
on the 25 folders ends as follows, and its whole output is kept in
``drc_sweep_1_3.json`` (written by ``scripts/drc_windows.py --json``), which
lists the windows of each seed.

::

   seed 138: drc pass, 0 violations, 1156 s, 66 windows, 1 new (build/signoff/drc_seed138)
   seed 202: drc pass, 0 violations, 1528 s, 66 windows, 1 new (build/signoff/drc_seed202)
   union: 329 of 330 windows checked
   FAIL: 1 windows never checked: x06y06
   DRC WINDOWS FAIL

The map gives, for each window, the first seed of the table that checked it
(rows from the north, columns from the west, ``.`` never checked).

::

   y14   1  15  18   5  11  17  17  13  24  13  15  13  13   1  13   5  13   5   5  17  15  63
   y13  15  60  15   5  13   1 1007   1   1   1   1   1  15   1   5   5  51   5  18   1  17 213
   y12  13  15   5   1  13 1007   1 1007   1   5  13   1   1   1  13   1 1007 1007  15   5 1007  51
   y11  17  51  13   5  60  51 1007  13   5   1   1   1  13   1   1   5  15   5   5 1007   1  29
   y10  13   5 1007 1007  13  60   1  13  13   1   1  51  60   5  11  60  60  13 1007  13 1007  15
   y09   1  13 1007  51  13  18  72  84   1  13  24   5  60 119  18  72   1   5 213  18   8   5
   y08   5 1007   1  30   1   5 110   1 1007  15   1   1   5   5   5  30  60   5 138 1007  13  24
   y07   8  51  60  36  13  13  84  11   1   1 1007   1  18  13 1007   5  13  13 119  11   5  51
   y06  18   1  24 1007  24  60   .  51  18   5  13  13  13  18  30 202   8  60  21  51   1  11
   y05   5   5  15  15  18   1   1   5  21   5   1  15 1007  13  60  18  13  11  18  60   1  11
   y04 1007  13   5  13 1007  13   1  60  13  60   5   1   5  13   5  60  13  60   5  15   1  21
   y03 1007  15   1   5  60   1   1  18   8  18  84  18  51 119   5   1   5   1   1   1 1007  17
   y02  13   5  17  84  60   1  13   1  17  15  15   8   1  51   1  17   5   5  18   1  17   8
   y01   1 1007   1  60   5  13 1007 1007   5  51   5   1  15 1007   5  17  15  18  60   1   5   5
   y00  12  13   5   5  60   1 1007  60  60 1007  51   8   1 1007 1007   1   5  18   5   1  13  60
         0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21

Unchecked window
~~~~~~~~~~~~~~~~

``x06y06`` (x 57.38 to 66.94 um, y 56.16 to 65.52 um) lies wholly inside
bank 1 (``u_bank.g_bank[1].u_mem.u_macro``, x 53.298 to 70.018 um, y 51.84 to
93.84 um). Sign-off takes the SRAM macros as black boxes with their LEF pins,
and the bank's pins lie on its west edge, outside the window, so the deck
would see only the top-level wires and the supply straps and vias over the
macro there. The other three windows inside bank 1 and all 12 inside the
other banks hold the same kinds of shapes and were checked clean. At about
1.1% a seed, another 90 stopped runs would be needed on average to draw it,
and then one full run. That was not done, so the die is not covered, ``make
drc-sweep`` fails on this layout, and the miss stays listed.

Checks of the script
~~~~~~~~~~~~~~~~~~~~

``make drc-sweep-bad`` passed on these folders. With seed 1 left out, the
script reports 3 windows never checked instead of 1 (``x00y14`` and
``x16y09`` are seed 1's alone) and exits 1. With the first run's
``report.json`` cut to half its length it stops with exit 2 and "not
readable JSON (... cut short?)".

Not run
~~~~~~~

* ``make drc-sweep`` was not run as one target. Its runs were started one by
  one, at most three at a time, with the command and folders that it gives,
  and its last step, the script on the 25 folders, was run as written.
* Each seed was run in full once, so no full run was repeated.
* The markers of the stock rules were not looked at.

Release 1.2
-----------

The sweep ran on the release 1.2 layout, in a clean clone at bbf6ee0 with the
release build (routed GDS sha256 ce48777f2def…, DEF ce05a89ec6a7…). Its 20
seeds checked 314 of the 330 windows, and every run passed with 0 violations.
``DRC_SEEDS`` now holds release 1.3's seeds, and release 1.2's were
``1 5 17 8 28 23 6 29 12 18 30 21 33 11 15 19 22 24 36 43``, run two at a time.

Choice of seeds
~~~~~~~~~~~~~~~

The windows of a seed can be read without a DRC run, because a run writes
every window file before the deck starts. Seeds 0 and 2 to 44 were read this
way, each run stopped after 152 to 243 s, and seed 1 from its full run.
Together they reach 314 of the 330 windows. Seeds were then run in full, each
time the one that added most windows to those already run or running, until
none of seeds 0 to 34 added any. Seeds 35 to 44 were read while the last runs
went, and two of them (36 and 43) each added one window over the banks and
were run as well. Seeds 0, 2 and 10 were run in full early in that order, but
the later seeds cover all their windows, so release 1.2's ``DRC_SEEDS`` left
them out.
Every seed that is left checks at least one window that no other seed of the
list checks.

Results
~~~~~~~

The table gives the seeds in the order of release 1.2's ``DRC_SEEDS``, with the windows
each adds to the union of those above it. Each run took 17 to 29 minutes on
a machine shared with other jobs (``drc`` is the check's own time, ``run``
the whole command).

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - new
     - union
     - drc, violations
     - stock markers
     - drc s
     - run min
   * - 1
     - 66
     - 66
     - 66
     - pass, 0
     - 77,723
     - 1345
     - 22.5
   * - 5
     - 66
     - 56
     - 122
     - pass, 0
     - 77,845
     - 1380
     - 23.1
   * - 17
     - 66
     - 40
     - 162
     - pass, 0
     - 77,024
     - 1748
     - 29.2
   * - 8
     - 66
     - 30
     - 192
     - pass, 0
     - 76,577
     - 1590
     - 26.6
   * - 28
     - 66
     - 22
     - 214
     - pass, 0
     - 78,545
     - 1601
     - 26.8
   * - 23
     - 66
     - 14
     - 228
     - pass, 0
     - 80,356
     - 1632
     - 27.3
   * - 6
     - 66
     - 18
     - 246
     - pass, 0
     - 76,014
     - 1549
     - 25.9
   * - 29
     - 66
     - 13
     - 259
     - pass, 0
     - 79,123
     - 1477
     - 24.7
   * - 12
     - 66
     - 15
     - 274
     - pass, 0
     - 80,247
     - 1442
     - 24.1
   * - 18
     - 66
     - 9
     - 283
     - pass, 0
     - 76,267
     - 1363
     - 22.8
   * - 30
     - 66
     - 8
     - 291
     - pass, 0
     - 76,712
     - 1270
     - 21.3
   * - 21
     - 66
     - 5
     - 296
     - pass, 0
     - 77,615
     - 1426
     - 23.9
   * - 33
     - 66
     - 4
     - 300
     - pass, 0
     - 78,130
     - 1398
     - 23.4
   * - 11
     - 66
     - 2
     - 302
     - pass, 0
     - 78,271
     - 1608
     - 26.9
   * - 15
     - 66
     - 3
     - 305
     - pass, 0
     - 77,152
     - 1600
     - 26.8
   * - 19
     - 66
     - 3
     - 308
     - pass, 0
     - 78,514
     - 1322
     - 22.1
   * - 22
     - 66
     - 2
     - 310
     - pass, 0
     - 76,211
     - 1305
     - 21.8
   * - 24
     - 66
     - 2
     - 312
     - pass, 0
     - 78,490
     - 1010
     - 16.9
   * - 36
     - 66
     - 1
     - 313
     - pass, 0
     - 76,710
     - 1244
     - 20.8
   * - 43
     - 66
     - 1
     - 314
     - pass, 0
     - 76,864
     - 1303
     - 21.8

Seeds 0, 2 and 10, which release 1.2's ``DRC_SEEDS`` left out, passed as well with 0
violations (79,043, 75,510 and 76,085 stock markers, 26.0, 25.1 and 28.2
minutes). The stock markers are those of the 13 rules that stock blocks
break too, which sign-off does not judge. The script on the 20 folders ends
as follows.

::

   seed 36: drc pass, 0 violations, 1244 s, 66 windows, 1 new (.../drc_seed36)
   seed 43: drc pass, 0 violations, 1303 s, 66 windows, 1 new (.../drc_seed43)
   union: 314 of 330 windows checked
   FAIL: 16 windows never checked: x03y06 x03y09 x06y06 x06y07 x06y08 x12y09
   x14y09 x15y06 x15y09 x18y07 x18y08 x18y09 x20y10 x21y00 x21y13 x21y14
   DRC WINDOWS FAIL

The map gives, for each window, the first seed of the table that checked it
(rows from the north, columns from the west, ``.`` never checked).

::

   y14  1 15 23  5 12 17 17 28 12  8 29 28 17  1 29  5  8  5  5 17 29  .
   y13 23 17 30  5  6  1  6  1  1  1  1  1 23  1  5  5 11  5  6  1 17  .
   y12 17 17  5  1 17 29  1 17  1  5  1  1  1  1 17  1 24 29 30  5 29 29
   y11 17  8  6  5  8 28 28 17  5  1  1  1 17  1  1  5 12  5  5 18  1 29
   y10 33  5 29  8 17 17  1  8 28  1  1  6 12  5 21  8  6  5 28 19  . 15
   y09  1 28 12  .  6  8 43  6  1  8 12  5  . 23  .  .  1  5  . 18  8  5
   y08  5 28  1 30 28  5  .  1 28  8  1  1  5  5  5 30  6  5  . 19 23 24
   y07  8 28  8 36  8 30  .  6  1  1 12  1 18 30 22  5 29  6  . 28  5 23
   y06 18  1 23  . 23 30  . 12 18  5 17 23 17  8 28  .  8 22 21 29  1 33
   y05  5  5 12 29 18  1  1  5 12  5  1 15 17  6 19 18  6  6 18 33  1 11
   y04 17  8  5 23  8 12  1 17 28  8  5  1  5  1  5 28 23 30  5 28  1 21
   y03 17 17  1  5 28 17  1  8  8 28 33 28 28 29  5  1  5  1  1  1  8 17
   y02 12  5 17  6 23  1 17  1 17 17 17  8  1  8  1 17  5  5 18  1 17  8
   y01  1  8  1 28  5 17 12 21  5  6  5  1 17 23  5 17 17 12 23  1  5  5
   y00 12  6  5  5 28  1  8 17  8 17  8  8  1 17 21  1  5 17  5  1  6  .
        00 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15 16 17 18 19 20 21

Unchecked windows
~~~~~~~~~~~~~~~~~

The 16 windows left are those that the draw almost never picks:

* ten windows wholly inside the banks: ``x03y06`` and ``x03y09`` (bank 0),
  ``x06y06`` to ``x06y08`` (bank 1), ``x15y06`` and ``x15y09`` (bank 2),
  ``x18y07`` to ``x18y09`` (bank 3);
* ``x12y09`` and ``x14y09``, mostly covered by the tag row and its keep-out;
* ``x20y10``, north-east of bank 3, above the bank row;
* ``x21y00``, ``x21y13`` and ``x21y14``, at the south-east and north-east
  corners.

At about 1% per window and seed, the ten bank windows alone would take some
300 more seeds read on average, that is about 9 hours of stopped runs two at
a time, and then a full run of 17 to 29 minutes for each seed that adds a
window. That was not done, so the die is not covered, and ``make drc-sweep``
fails on this layout. The six windows over the banks that the sweep did
check (``x03y07``, ``x03y08``, ``x06y09``, ``x15y07``, ``x15y08`` and
``x18y06``) were clean.

Checks of the script
~~~~~~~~~~~~~~~~~~~~

``make drc-sweep-bad`` passed on these folders. With seed 1 left out, the
script reports 18 windows never checked instead of 16 (``x00y14`` and
``x10y08`` are seed 1's alone) and exits 1. With the first run's
``report.json`` cut to half its length it stops with exit 2 and "not
readable JSON (... cut short?)". By hand, it also exits 1 on a report whose
drc check is marked failed, and 2 on a missing window marker file, on a
report without the note of windows, and on a missing folder.

Not run
~~~~~~~

* ``make drc-sweep`` was not run as one target. Its runs were started one by
  one, at most two at a time, with the command and folders that it gives,
  and its last step, the script on the 20 folders, was run as written.
* Seed 1 was run once only, so its draw was not repeated.
* The markers of the stock rules were not looked at.

Windows by seed
~~~~~~~~~~~~~~~

::

   seed  1: x00y01 x00y09 x00y14 x01y06 x02y01 x02y03 x02y08 x03y12 x05y00
            x05y02 x05y05 x05y13 x06y03 x06y04 x06y05 x06y10 x06y12 x07y02
            x07y08 x07y13 x08y07 x08y09 x08y12 x08y13 x09y07 x09y10 x09y11
            x09y13 x10y05 x10y08 x10y10 x10y11 x10y12 x10y13 x11y01 x11y04
            x11y07 x11y08 x11y11 x11y12 x11y13 x12y00 x12y02 x12y12 x13y04
            x13y11 x13y12 x13y13 x13y14 x14y02 x14y11 x15y00 x15y03 x15y12
            x16y09 x17y03 x18y03 x19y00 x19y01 x19y02 x19y03 x19y13 x20y04
            x20y05 x20y06 x20y11
   seed  5: x00y05 x00y08 x01y02 x01y05 x01y10 x02y00 x02y04 x02y12 x03y00
            x03y03 x03y11 x03y13 x03y14 x04y01 x05y08 x07y05 x07y08 x08y01
            x08y11 x09y05 x09y06 x09y07 x09y12 x10y01 x10y04 x10y05 x10y10
            x10y11 x11y09 x11y13 x12y04 x12y08 x13y08 x13y10 x14y01 x14y03
            x14y04 x14y08 x14y11 x14y13 x15y07 x15y11 x15y13 x15y14 x16y00
            x16y02 x16y03 x17y02 x17y03 x17y08 x17y09 x17y10 x17y11 x17y13
            x17y14 x18y00 x18y04 x18y11 x18y14 x19y00 x19y02 x19y12 x20y01
            x20y07 x21y01 x21y09
   seed 17: x00y01 x00y03 x00y04 x00y11 x00y12 x01y02 x01y03 x01y05 x01y12
            x01y13 x02y02 x02y03 x03y00 x04y10 x04y12 x05y01 x05y02 x05y03
            x05y10 x05y14 x06y02 x06y04 x06y14 x07y00 x07y02 x07y04 x07y11
            x07y12 x08y02 x08y12 x08y13 x09y00 x09y02 x09y05 x09y06 x10y02
            x10y05 x10y06 x10y10 x11y01 x11y11 x11y12 x11y13 x12y00 x12y01
            x12y05 x12y06 x12y11 x12y12 x12y14 x13y00 x14y11 x14y12 x15y01
            x15y02 x16y01 x17y00 x17y11 x17y13 x18y00 x18y03 x19y14 x20y02
            x20y13 x21y01 x21y03
   seed  8: x00y03 x00y07 x01y01 x01y02 x01y04 x01y05 x01y11 x01y13 x02y02
            x02y03 x02y07 x02y08 x03y10 x03y11 x03y13 x04y01 x04y04 x04y07
            x04y11 x04y12 x05y09 x06y00 x06y05 x07y03 x07y10 x07y11 x07y13
            x08y00 x08y01 x08y03 x08y09 x08y11 x08y12 x09y04 x09y05 x09y08
            x09y09 x09y10 x09y12 x09y14 x10y00 x10y05 x10y06 x10y10 x10y11
            x11y00 x11y02 x12y05 x12y14 x13y02 x13y06 x14y02 x14y03 x14y08
            x15y10 x16y06 x16y14 x18y04 x18y11 x19y12 x20y03 x20y05 x20y06
            x20y09 x20y13 x21y02
   seed 28: x01y01 x01y03 x01y07 x01y08 x01y09 x01y10 x02y00 x02y04 x03y01
            x04y00 x04y03 x04y08 x05y00 x05y02 x05y05 x05y11 x06y11 x07y00
            x07y02 x07y04 x07y08 x07y10 x07y12 x07y14 x08y04 x08y08 x08y10
            x08y11 x08y13 x09y02 x09y03 x09y04 x09y06 x09y11 x09y12 x09y13
            x10y04 x10y10 x11y01 x11y03 x11y04 x11y07 x11y14 x12y00 x12y03
            x13y00 x13y02 x13y10 x14y01 x14y06 x15y01 x15y04 x15y10 x15y13
            x18y03 x18y10 x19y00 x19y04 x19y07 x19y12 x19y13 x19y14 x20y03
            x20y04 x20y07 x21y02
   seed 23: x00y03 x00y08 x00y11 x00y13 x01y01 x01y02 x01y10 x02y01 x02y02
            x02y04 x02y06 x02y14 x03y04 x03y10 x03y12 x04y02 x04y06 x04y10
            x04y12 x05y02 x06y02 x07y04 x07y05 x08y01 x08y03 x08y07 x08y11
            x09y02 x09y03 x09y07 x09y10 x09y13 x10y00 x10y05 x10y10 x10y13
            x11y06 x12y02 x12y04 x12y05 x12y13 x12y14 x13y01 x13y06 x13y09
            x13y10 x14y02 x15y01 x15y02 x15y03 x15y11 x15y13 x16y02 x16y03
            x16y04 x17y11 x18y01 x18y04 x18y10 x19y03 x19y04 x20y01 x20y08
            x20y09 x21y02 x21y07
   seed  6: x00y11 x01y00 x01y02 x01y07 x02y08 x02y11 x03y02 x03y03 x03y10
            x04y08 x04y09 x04y13 x05y03 x06y12 x06y13 x06y14 x07y05 x07y07
            x07y08 x07y09 x07y12 x08y03 x08y11 x08y13 x09y01 x09y05 x10y01
            x11y01 x11y02 x11y10 x11y12 x12y03 x12y06 x12y08 x12y12 x12y14
            x13y05 x13y06 x13y14 x14y08 x14y12 x14y13 x15y02 x15y12 x15y13
            x16y00 x16y05 x16y08 x16y09 x16y10 x17y00 x17y05 x17y07 x17y10
            x17y11 x18y03 x18y10 x18y11 x18y13 x18y14 x19y03 x19y13 x20y00
            x20y07 x20y11 x21y09
   seed 29: x00y09 x01y01 x01y02 x01y03 x01y06 x01y07 x01y12 x01y13 x02y02
            x02y03 x02y10 x03y03 x03y05 x03y10 x04y01 x04y10 x04y12 x05y12
            x06y12 x07y00 x07y03 x07y10 x07y13 x07y14 x08y00 x08y02 x08y03
            x08y10 x09y12 x09y14 x10y02 x10y04 x10y06 x10y10 x10y14 x11y08
            x11y12 x12y00 x12y02 x12y05 x12y11 x12y12 x12y13 x13y03 x13y08
            x13y13 x13y14 x14y12 x14y13 x14y14 x16y00 x16y02 x16y07 x17y03
            x17y12 x18y03 x18y14 x19y01 x19y06 x19y12 x20y04 x20y06 x20y12
            x20y14 x21y11 x21y12
   seed 12: x00y00 x00y02 x00y03 x00y05 x01y02 x01y04 x01y05 x01y10 x02y00
            x02y02 x02y03 x02y05 x02y09 x02y10 x03y02 x03y03 x04y04 x04y08
            x04y13 x04y14 x05y04 x06y01 x06y12 x07y02 x07y05 x07y06 x07y13
            x08y00 x08y02 x08y05 x08y09 x08y11 x08y14 x09y04 x09y05 x09y11
            x09y13 x10y01 x10y07 x10y09 x10y11 x10y12 x10y13 x11y06 x11y10
            x12y02 x12y04 x12y06 x12y10 x13y02 x13y04 x13y14 x14y08 x15y00
            x15y02 x16y01 x16y04 x16y11 x17y01 x17y03 x17y10 x17y11 x19y03
            x19y06 x19y12 x20y06
   seed 18: x00y01 x00y06 x00y12 x01y00 x01y04 x01y09 x02y04 x02y14 x03y00
            x03y01 x04y03 x04y04 x04y05 x05y01 x05y02 x05y03 x05y04 x05y09
            x05y12 x06y00 x07y02 x07y03 x07y08 x08y04 x08y06 x08y11 x08y13
            x09y03 x09y07 x09y13 x10y01 x10y04 x10y10 x10y11 x10y12 x11y03
            x11y04 x11y12 x12y04 x12y07 x13y06 x13y13 x14y02 x14y08 x14y12
            x14y13 x15y03 x15y05 x15y10 x15y11 x16y14 x17y00 x17y01 x17y12
            x18y02 x18y03 x18y04 x18y05 x18y10 x18y13 x19y04 x19y09 x19y11
            x19y13 x20y01 x20y13
   seed 30: x00y06 x00y11 x00y13 x01y04 x01y05 x01y11 x02y00 x02y02 x02y03
            x02y12 x02y13 x02y14 x03y08 x03y10 x04y02 x04y09 x04y10 x04y11
            x04y12 x05y02 x05y06 x05y07 x05y13 x06y00 x06y10 x06y13 x07y03
            x07y08 x08y03 x08y09 x08y12 x08y13 x09y00 x09y03 x09y08 x09y10
            x09y14 x10y02 x10y10 x10y12 x10y14 x11y04 x11y06 x11y12 x12y02
            x13y04 x13y07 x13y08 x13y10 x13y11 x14y06 x14y14 x15y03 x15y08
            x15y11 x15y13 x16y01 x16y10 x17y00 x17y04 x18y01 x18y02 x18y12
            x20y00 x20y04 x20y12
   seed 21: x00y11 x00y12 x01y01 x01y05 x01y10 x01y12 x02y02 x02y03 x02y11
            x03y11 x04y01 x04y05 x04y06 x04y10 x05y04 x05y11 x06y00 x06y01
            x06y02 x06y04 x06y05 x07y01 x07y03 x07y04 x07y11 x07y13 x08y04
            x08y12 x09y01 x09y08 x09y10 x09y12 x10y04 x10y06 x10y10 x10y14
            x11y10 x11y12 x12y06 x12y10 x12y12 x12y14 x13y11 x14y00 x14y01
            x14y02 x14y10 x14y12 x15y12 x16y04 x17y00 x17y01 x17y02 x17y07
            x17y12 x18y01 x18y03 x18y06 x19y00 x19y11 x19y13 x20y03 x20y06
            x20y09 x20y12 x21y04
   seed 33: x00y05 x00y10 x00y11 x01y05 x01y08 x01y11 x02y00 x02y03 x02y11
            x03y00 x04y00 x04y06 x04y07 x04y10 x04y13 x04y14 x05y02 x05y12
            x06y10 x06y12 x06y13 x07y09 x07y14 x08y00 x08y03 x08y07 x08y09
            x08y12 x08y14 x09y00 x09y03 x09y06 x09y12 x10y03 x10y07 x10y11
            x10y12 x11y09 x11y11 x12y02 x12y04 x12y07 x13y06 x13y12 x13y13
            x14y01 x14y02 x14y11 x14y13 x15y00 x15y03 x15y13 x16y02 x16y09
            x16y11 x17y00 x17y04 x17y13 x18y02 x18y10 x19y02 x19y05 x19y07
            x20y06 x21y06 x21y07
   seed 11: x00y02 x00y03 x01y00 x01y01 x01y11 x03y00 x03y12 x04y03 x04y08
            x04y14 x05y10 x06y01 x06y03 x06y13 x07y07 x07y10 x07y13 x08y00
            x08y07 x08y08 x08y12 x09y00 x09y01 x09y05 x09y06 x09y11 x09y12
            x10y05 x10y10 x10y11 x10y14 x11y01 x11y04 x11y07 x11y12 x11y14
            x12y01 x12y03 x12y10 x12y11 x12y14 x13y06 x13y08 x14y04 x14y10
            x14y11 x15y10 x16y04 x16y11 x16y13 x16y14 x17y00 x17y02 x17y05
            x17y11 x17y12 x18y11 x18y14 x19y01 x19y07 x19y11 x20y01 x20y05
            x20y07 x21y05 x21y06
   seed 15: x00y04 x00y12 x00y13 x01y03 x01y09 x01y12 x01y13 x01y14 x02y03
            x02y04 x02y05 x02y09 x02y12 x02y13 x03y00 x03y05 x03y12 x04y08
            x05y00 x05y03 x05y08 x06y12 x07y08 x07y10 x08y00 x08y11 x09y02
            x09y06 x09y07 x09y08 x09y12 x09y14 x10y02 x10y13 x10y14 x11y02
            x11y05 x11y07 x11y13 x12y01 x12y12 x12y13 x13y01 x13y04 x13y07
            x14y02 x14y04 x14y11 x15y03 x16y01 x16y04 x16y11 x17y12 x17y13
            x18y03 x18y12 x19y04 x19y11 x19y13 x20y01 x20y05 x20y06 x20y08
            x20y14 x21y01 x21y10
   seed 19: x00y01 x00y03 x00y06 x01y06 x02y10 x02y12 x03y01 x03y10 x04y10
            x04y11 x05y00 x05y02 x06y01 x06y11 x06y14 x07y02 x07y13 x07y14
            x08y00 x08y01 x08y03 x08y05 x08y12 x08y13 x09y02 x09y09 x09y12
            x10y01 x10y05 x10y06 x10y10 x10y11 x10y13 x11y02 x11y07 x11y10
            x11y14 x12y04 x12y12 x13y11 x13y14 x14y05 x14y10 x14y13 x15y01
            x15y02 x15y11 x15y13 x16y07 x16y14 x17y01 x17y02 x17y04 x18y00
            x18y02 x18y04 x18y14 x19y00 x19y03 x19y08 x19y10 x19y12 x19y13
            x20y04 x20y09 x20y13
   seed 22: x00y02 x00y06 x01y00 x01y03 x01y04 x01y05 x01y07 x01y09 x01y13
            x02y02 x02y10 x02y13 x03y01 x03y04 x03y12 x04y04 x04y08 x04y13
            x05y01 x05y11 x05y13 x06y00 x06y12 x06y14 x07y02 x08y01 x08y02
            x08y14 x09y08 x09y13 x10y01 x10y05 x10y07 x10y10 x10y12 x11y11
            x11y12 x12y00 x12y01 x13y02 x13y10 x14y04 x14y06 x14y07 x14y13
            x15y01 x15y03 x16y04 x16y06 x16y13 x16y14 x17y00 x17y06 x17y07
            x17y08 x17y11 x18y02 x18y04 x18y11 x19y04 x19y05 x19y06 x20y00
            x20y06 x20y08 x21y09
   seed 24: x00y05 x00y08 x00y09 x01y02 x01y09 x02y03 x02y04 x02y06 x02y11
            x03y10 x03y14 x04y03 x04y06 x04y07 x06y00 x06y01 x06y13 x07y00
            x07y06 x08y02 x08y03 x08y08 x08y14 x09y00 x09y04 x09y10 x09y11
            x10y01 x10y09 x10y10 x10y11 x10y13 x11y06 x11y11 x11y13 x12y02
            x13y00 x14y00 x14y03 x15y00 x15y02 x15y14 x16y04 x16y10 x16y12
            x16y13 x17y09 x17y10 x17y11 x18y02 x18y04 x18y05 x18y11 x19y01
            x19y03 x19y10 x19y11 x19y14 x20y01 x20y03 x20y08 x20y11 x20y12
            x20y13 x21y01 x21y08
   seed 36: x00y05 x00y07 x00y08 x00y09 x01y02 x01y03 x01y04 x01y05 x01y10
            x01y12 x02y09 x03y00 x03y07 x03y10 x03y14 x04y00 x04y05 x04y11
            x05y01 x05y04 x05y08 x05y13 x06y10 x06y12 x06y13 x06y14 x07y04
            x07y11 x08y03 x08y04 x08y11 x08y14 x09y03 x09y11 x10y03 x10y05
            x10y07 x10y10 x11y14 x12y00 x12y05 x12y11 x12y13 x13y04 x14y11
            x15y00 x15y02 x15y12 x16y04 x16y10 x17y04 x17y06 x17y07 x17y11
            x17y14 x18y00 x18y04 x18y12 x19y02 x19y07 x19y11 x19y13 x20y01
            x20y07 x20y11 x20y13
   seed 43: x00y09 x00y11 x01y01 x01y06 x01y10 x01y12 x01y13 x02y07 x02y12
            x03y00 x03y04 x03y14 x04y00 x04y01 x05y13 x06y02 x06y09 x07y03
            x07y04 x07y13 x08y07 x08y08 x08y11 x09y01 x09y02 x09y03 x09y05
            x09y07 x09y08 x09y11 x10y13 x11y03 x11y11 x11y13 x12y07 x12y12
            x13y00 x13y03 x14y02 x14y04 x14y11 x14y12 x14y14 x15y11 x15y12
            x15y13 x15y14 x16y02 x16y03 x16y05 x16y13 x17y01 x17y05 x17y08
            x17y09 x17y10 x18y03 x18y04 x18y05 x19y01 x19y02 x19y10 x19y13
            x20y03 x20y06 x21y01
