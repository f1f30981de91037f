Cost of the port census
=======================

The sign-off command's audit traces the block's ports one timer search at a
time, twice a mode (runs/audit_third.rst). On a quiet machine an input took
about 9 s in both modes, so a mode needs about 7.3 hours. This record
measures what one such search costs the timer, and why.

Set-up
------

``make search-cost`` (``flow/search_cost.tcl``) opens sign-off's routed
database and SS extraction (``build/signoff/full/layout/final.odb`` and
``parasitics/SS.spef``) in openroad, the timer of sign-off's own sessions,
with one thread and the mode's SDC. It times a search from each of eight
inputs of different kinds (``req0_u[3]``, ``req2_hdr``, ``req2_tag[5]``,
``fill_rsp_data[197]``, ``fill_rsp_valid``, ``ret1_ready``, ``pt_in[5]``,
``rst_n``) and one to an output (``ret0_valid``), first with the timer's
clock reconvergence pessimism removal (CRPR) on, as the timer's default and
sign-off have it, then with it off. CRPR off serves here only to measure
what it costs; every timing of the block keeps it on.

``make search-cost``, with ``flow/search_cost.tcl`` as committed in
b6a8e13, ran twice on the same routed layout (DEF sha256 6db27a562f7c...):
on the third attempt's build (``FLAT_SIGNOFF_DIR`` set to the sign-off
folder of the run at 6c49f06), and on the release 1.1 build (the folder
of ``make signoff`` at 51c2323). Both ran with the two modes side by side, one thread each, while
an eight-thread sign-off run went on beside them (load average 8 to 10 on
15 cores), so the times are those of a busy machine. The counts were the
same in both runs. The table gives the release 1.1 build's run, with the
first run's times in brackets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - func, CRPR on
     - func, CRPR off
     - shift, CRPR on
     - shift, CRPR off
   * - registers
     - 17,550
     -
     - 17,550
     -
   * - clock infos
     - 35,118
     - 4
     - 4,902
     - 4
   * - tags
     - 75,784
     - 5,536
     - 15,352
     - 5,536
   * - stored paths
     - 25,082,564
     - 1,331,348
     - 4,818,183
     - 536,302
   * - full timing update, s
     - 115.5 (91.1)
     - 12.0 (9.2)
     - 26.9 (16.6)
     - 6.8 (4.0)
   * - search from one input, s (8 inputs)
     - 6.8 to 10.3 (6.6 to 6.8)
     - 0.17 to 0.22 (0.17 to 0.18)
     - 1.5 to 2.1 (0.93 to 1.10)
     - 0.19 to 0.23 (0.13 to 0.30)
   * - search to one output, s
     - 0.01 (0.01)
     - under 0.01
     - under 0.01
     - under 0.01

Findings
--------

- In func, the search time does not depend on the port: a search from
  ``req0_u[3]`` costs the same as one from ``rst_n`` or ``ret1_ready``. It
  follows the count of stored paths, which CRPR multiplies: with it on the
  timer holds 35,118 clock infos, about two for each of the 17,550
  registers, against 4 with it off, and 25.1 million stored paths against
  1.3 million. With CRPR off the same search is about 40 times faster.
- The audit's rate in func, about 9 s an input, is this search (6.6 to
  10.3 s alone here) plus the audit's own work around it. 2 x 1,381 inputs at that
  rate give the 7 hours a mode that the third attempt measured.
- In shift the case analysis blocks most functional paths, and a search
  costs 1 to 2 s (4,902 clock infos, 4.8 million paths). The audit still
  took about 9 s an input in shift, so its shift session spends the time
  elsewhere. That was not looked into, since the audit is the sign-off
  command's own.
- Nothing in the constraints sets this cost: the SDC has no path
  exception, and the earlier probe with ``mean_clock_arrival`` budgets gave
  the same time. It follows from the register count (17,550, fixed by the
  RTL) and the timer's CRPR tagging. The four audit-bound rows stay 'tool:',
  with this cause in their reason.

Not checked
-----------

- The audit's own session was not timed port by port; its rate comes from
  the third attempt's counts.
- CRPR's share was measured at SS only, on the one routed layout.
