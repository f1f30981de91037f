Sign-off audit, third attempt
=============================

Four checks of the sign-off command (sdc, exceptions, clocks, constrained)
rest on one audit session a mode, which traces the block's ports one timer
search at a time, first with the SDC as written and then again after its
exceptions. In release 1.0 the session ran into its 60-minute time-out after
313 (func) and 334 (shift) of the ports. This attempt gave it a 6-hour
time-out (``patience = 6``) and a quiet machine, to see whether it finishes.

Set-up
------

- ``make signoff`` in a clean clone at commit 50713e7 (release 1.0 plus
  ``patience = 6``), with an empty build folder, at 8 threads, on a machine
  with 15 cores and 47 GB. It started at 21:30 UTC and rebuilt the release
  layout byte for byte (routed DEF sha256 6db27a562f7c2a1c...).
- The sign-off command's whole run started at 21:43. Its two audit
  sessions (one thread each, func and shift at SS) started at 21:57 and
  21:58, and began tracing ports once their SDC was read, at about 22:05.
- Every other check of the run had ended by 22:19 (mutants last, 2,136 s).
  From 22:35 on the load average stayed between 2.00 and 3.00, with the two
  audit sessions as the only running jobs apart from one-thread simulations
  and short one-thread timing sessions. It was sampled every minute.

Progress
--------

The sessions write a line a port to their tables, in blocks. The ports of each
pass were counted every two minutes. The search order is by port name, so
the inputs of one bus come together. Of the 2,263 ports traced in each pass,
1,381 are inputs, and an input takes far longer than an output.

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - func, first pass
     - shift, first pass
     - at
   * - 23:28
     - 988
     - 963
     - ``req0_v``
   * - 00:09
     - 1,171
     - 1,145
     - ``req1_u``
   * - 00:50
     - 1,398
     - 1,418
     - ``req2_v``
   * - 01:21
     - 1,626
     - 1,600
     - ``req3_v``
   * - 01:37
     - 2,263 (done)
     - 2,263 (done)
     -

The first pass ended at about 01:33 in both modes, 3 h 36 min after the
sessions started, some 9 s for each input on average. The earlier figure of
4.3 s an input came from a short stretch of ``fill_rsp_data`` inputs, and the
``req*`` inputs took longer. The second pass started at 01:36 and went at the
same pace:

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - func, second pass
     - shift, second pass
   * - 01:41
     - 26
     - 44
   * - 01:49
     - 105
     - 123
   * - 01:59
     - 184
     - 201
   * - 02:05
     - 224 (181 inputs)
     - 242 (199 inputs)

At 02:07, 4 h 10 min into the audit, the run was stopped. Its second pass
needed some 3.5 to 3.8 hours more, so it would have met its 6-hour time-out
at 03:57 with about two thirds of the inputs still to trace, and the whole
``make signoff`` would have taken about 6.5 hours without a verdict from
the audit. A mode
needs about 7.3 hours in all, and a whole run about 8 hours.


Findings
--------

The audit did not finish, so the four checks report nothing for this
layout, neither a pass nor a finding. They stay as 'tool:' rows in
``signoff/pending``, with the figures above in place of the old estimate of
8 to 9 hours a mode (which came from a run beside other runs, and was about
right after all). ``patience`` is back at 1, since a 6-hour time-out cannot
let the audit finish and only makes ``make signoff`` 5 hours longer.

The stand-ins held in the same ``make signoff``:

- the early run on the routed DEF passed sdc (20 items), constrained (19) and
  exceptions (3);
- the clock report, the equivalence of the placed and routed netlists and the
  other own checks passed as in release 1.0.

Every other check of the whole run passed before the stop, with the same
results as release 1.0 (lock, size, placement, structure, grid, design,
crossings, equiv, macros, lvs, bench, coverage, parasitics, electrical,
slack, corners, power, rtl, gatesim, ir, routing, drc, mutants). The goals and
record checks come last and were not reached, and the flat timing, SRAM
margins and views steps of the target did not run.

Not checked
-----------

- Why a search inside the audit takes twice as long as the 3.9 to 5.5 s of a
  search alone in a one-thread session was not looked into.
- The rate of the second pass was measured over its first 31 minutes only,
  on ``fill_req_addr`` outputs and ``fill_rsp_data`` inputs.
