Flat timing: the flow's extraction against sign-off's
======================================================

``make flat-timing`` on the release 1.2 layout read hold 2.7 ps (TT) and
2.2 ps (FF) below sign-off in both modes, over its 2 ps bar. At FF both
timers put the worst hold on the same path, from ``scan_in[7]`` into the SI
pin of ``u_pend.g_entry[3].g_pixel[3].g_bank[3].word_r[18]``. With sign-off's
own SPEF files the same check agreed within 0.8 ps, so the gap lay between
the two extractions.

Cause
-----

Both extractions read the same routed DEF with the platform's
``rcx_patterns.rules``, take its model 0 (the file holds one model) and give
the cuts the same resistance (17.2 ohm for V1 to V3, down to 6.3 ohm for V8).
Sign-off's SS, TT and FF files are identical byte for byte, so reading one
SPEF at every corner was not the cause. The port pin is no cause either. On
``scan_in[7]`` it is an M5 shape at the bottom edge, and both extractions
give it a node and a stub of 24 ohm up to M6.

The extraction engines differ. The final report's stock extraction cuts
every wire into pieces of about 50 ohm and spreads ground and coupling
capacitance along them. Sign-off's OpenRCX (openroad) keeps a straight run
as one resistor, splits its ground capacitance between the two ends and hangs
all of its couplings on the far node. The wire of ``scan_in[7]`` runs 25.6 um
along M6 from the pin at x = 18.1 um to its input buffer ``input1568`` at
x = 43.7 um:

.. list-table::
   :header-rows: 1

   * - net ``scan_in[7]``
     - flow
     - sign-off
   * - capacitance, ground / coupling fF
     - 8.57 / 2.02
     - 8.80 / 2.36
   * - couplings on the far node of the M6 run fF
     - spread along the run
     - 2.34
   * - resistance ohm
     - 1,332 in 29 pieces
     - 1,335 in 5 (one of 1,217)
   * - Elmore delay to ``input1568/A``, couplings grounded, ps
     - 6.40
     - 8.49
   * - wire delay in the timer at FF / TT, ps
     - 6.03 / 6.13
     - 7.69 / 7.91

The hold path was timed in one session with both SPEFs loaded as two corners
on the FF libraries (func mode, sign-off's reference register):

.. list-table::
   :header-rows: 1

   * - step of the path at FF
     - flow ps
     - sign-off ps
   * - clock arrival at the reference register
     - 199.49
     - 198.96
   * - ``scan_in[7]`` wire to ``input1568/A``
     - 6.03
     - 7.69
   * - ``input1568`` (input slew 38.3 against 41.5 ps)
     - 21.15
     - 21.58
   * - ``hold32609``
     - 13.82
     - 13.72
   * - clock arrival at ``word_r[18]``
     - 230.78
     - 230.19
   * - hold time
     - 9.34
     - 9.27
   * - slack
     - 5.74
     - 7.94

The port wire and the slew that it hands the buffer account for 2.1 ps of
the 2.2 ps. At TT the same two account for 2.2 ps of 2.8 ps (15.17 against
18.00 ps). Of the 1,382 loads on input ports, five differ by more than 1 ps
in Elmore delay, all on long port wires and all shorter in the flow's
extraction (``ret0_ready`` 4.4 ps, ``scan_in[6]`` 3.9, ``scan_in[0]`` 2.7,
``scan_in[7]`` 2.1, ``scan_in[1]`` 1.4).

The flow's extraction also reads 9.6% more capacitance over all 90,129 nets
(138.8 against 126.6 pF, 16% on the median net) at nearly the same
resistance. Among the 400 worst setup ends at func SS the two SPEFs lay up to
15.8 ps apart, and the func SS setup slack was 9.0 ps below sign-off's, close
to its 10 ps bar.

No option of the flow's ``extract_parasitics`` removes either difference.
``-max_res 1000000`` merges whole runs but splits their capacitance evenly,
and the Elmore delay of ``scan_in[7]`` stays at 6.40 ps. ``-cc_model 10
-context_depth 5 -coupling_threshold 0.1`` gave the same file byte for byte,
and ``-lef_res`` changes resistance alone.

Fix
---

The final report extracts the routed DEF again in openroad, as sign-off
does. ``flow/final_post.tcl`` deletes the old files, runs
``flow/extraction.tcl`` (log ``6_extraction.log``) and reads each corner's
own file. That script reads the LEFs and ``6_final.def``, gives the cuts
the platform's resistances from ``setRC.tcl`` (the technology LEF has none,
and without them OpenRCX joins the layers at 0 ohm and cuts ``scan_in[7]``
into 13.1, 1,217 and 20.7 ohm), extracts with ``RCX_RULES`` and model 0, and
writes ``6_final_<corner>.spef`` for each of ``EXTRACTION_CORNERS`` (SS TT
FF, in ``flow/config.mk``). A failed extraction stops the stage.

The stock ``6_final.spef`` is still written. The consumers now read:

.. list-table::
   :header-rows: 1

   * - consumer
     - SPEF
   * - final report timing (``flow/final_post.tcl``)
     - ``6_final_SS.spef`` and ``6_final_FF.spef``, one a corner
   * - ECO (``flow/eco.tcl``)
     - ``6_final_SS.spef`` and ``6_final_FF.spef``, one a corner
   * - clock report (``clock-report``)
     - ``6_final_<corner>.spef`` at SS, TT and FF
   * - flat timing (``flat-timing``)
     - ``6_final_<corner>.spef`` by default, ``FLAT_SPEF_DIR`` as before
   * - stall report (``stall-report`` in ``make signoff``)
     - ``6_final.spef``, unchanged
   * - hand-off views (``views``)
     - ``6_final.spef``, unchanged
   * - ORFS's own ``open.tcl`` and abstract
     - ``6_final.spef``

Result
------

The flow was not run again. The final report stage alone (``do-6_report``,
4 threads) ran on copies of release 1.2's ``6_1_fill.odb`` and ``.sdc`` in
this worktree's build folder. It wrote ``6_final.odb``, ``.def``, ``.v`` and
``.spef`` byte for byte as in the release (routed DEF sha256
ce05a89ec6a7ef92...), and each ``6_final_<corner>.spef`` equals sign-off's
file of that corner after the six header lines. The stage took 124 s
against 16 s, most of it in the new extraction.

``make flat-timing BUILD=build FLAT_SIGNOFF_DIR=build/signoff/full``, with
sign-off's ``report.json`` and effective SDCs linked there, then passed. The
check refuses a database newer than ``report.json``, so the release's own
``6_final.odb`` (identical to the rewritten one) was copied back with its
time.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ps, flat / sign-off before
     - setup ps, flat after
     - hold ps, flat / sign-off before
     - hold ps, flat after
   * - func SS
     - 5.5 / 14.5
     - 14.6
     - 24.5 / 22.8
     - 22.8
   * - func TT
     - 155.3 / 156.8
     - 156.1
     - 15.2 / 17.8
     - 17.8
   * - func FF
     - 224.4 / 223.7
     - 223.1
     - 5.7 / 7.9
     - 7.9
   * - shift SS
     - 6458.7 / 6462.4
     - 6462.5
     - 24.5 / 22.8
     - 22.8
   * - shift TT
     - 6622.7 / 6623.9
     - 6624.0
     - 15.2 / 17.8
     - 17.8
   * - shift FF
     - 6714.9 / 6715.6
     - 6715.6
     - 5.7 / 7.9
     - 7.9

::

   FLAT TIMING PASS: setup within 10 ps and hold within 2 ps of sign-off in every mode and corner

The worst setup and hold paths are sign-off's in every mode and corner, apart
from func FF setup (``write_count_q[3]`` against sign-off's
``write_count_q[2]``, 0.6 ps apart). ``make flat-timing-bad`` passed. On the
same copy the clock report passed on the new files (worst clock-pin slew
53.2 ps at SS against 54.1 ps before, port registers within 11.8 ps of their
mean at SS against 13.0 ps), the stall report ran on ``6_final.spef`` as before, and
``flow/eco.tcl`` read the new files and found nothing to repair (setup
10.2 ps, hold 9.6 ps on the flow SDC). The databases that the ECO rewrote
were replaced by the release's again.

Not checked
-----------

- No full flow, ECO on a fresh route or sign-off run has used the change.
  ``flat_timing_hold_TT_FF`` stays in ``signoff/pending`` until one has.
- The views were not built again. Their inputs did not change.
- The final report now takes about 2 minutes more, and it runs twice in a
  flow (after routing and after the ECO). The extraction runs in one
  thread. The three SPEFs add 477 MB to a build.
- The flat timing and sign-off now read the same extraction, so the check
  covers the timer, the constraints and the port budgets but no longer the
  extraction itself.
- The five long port wires put their input buffers 8 to 26 um from the pin
  (``scan_in[7]`` 25.6 um). That placement was not looked at.
