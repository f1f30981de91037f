Flat timing: the port budgets' reference register
=================================================

``make flat-timing`` times the routed block in one session a mode and corner
and compares its worst slacks with sign-off's. On the sixth layout (and on
release 1.0, the same routed DEF) it read SS hold 2.7 ps above sign-off, on
the path from ``fill_rsp_data[197]`` into ``u_miss.g_slot[3].beat_q[197]``,
over its 2 ps bar. The release record gave the timers as the cause. That was
wrong.

Cause
-----

A port budget counts from the clock arrival at one register, which the SDC
takes as the register nearest the tree's mean arrival. Each session picks it
from its own arrivals, and the two timers differ by fractions of a picosecond
at each register, so they picked different ones, in every mode and corner:

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off's reference
     - flat timing's own choice
   * - SS
     - ``u_desc.g_entry[1].entry_q[41]``
     - ``u_pend.g_entry[2].g_pixel[0].g_bank[3].word_r[8]``
   * - TT
     - ``u_arb.g_rrb[3].key_q[46]``
     - ``g_lane[1].u_filt.wy_q[7]``
   * - FF
     - ``g_lane[1].u_filt.h0_q[8]``
     - ``u_bank.bank_pass1_addr_q[25]``

Registers near the mean need not be near each other in early arrival, since
their clock paths share different lengths of the tree and the derates open
each by a different amount. At SS the two picks lie 1.3 ps apart in mean
arrival by sign-off's figures, and 2.9 ps apart in early arrival, which is
what a hold check counts from.

The SS path was timed alone in one-thread sessions on the release 1.0 build,
changing one input at a time (func mode, SS, slack of the hold path):

.. list-table::
   :header-rows: 1

   * - session
     - reference's early arrival ps
     - port arrival ps
     - capture clock ps
     - hold slack ps
   * - sign-off's (its extraction, its Liberty copies, OpenROAD)
     - 378.1
     - 395.9
     - 435.4
     - 20.45
   * - flat timing as it was (own extraction)
     - 380.7
     - 398.5
     - 436.4
     - 23.10
   * - the same, SPEF read once (no second read after the SDC)
     - 380.7
     -
     -
     - 23.10
   * - the same, with sign-off's Liberty copies (clock gates' conditions cut)
     - 380.7
     -
     -
     - 23.10
   * - the same, with sign-off's SS extraction (picks ``word_r[36]``)
     -
     -
     -
     - 22.91
   * - flat timing with sign-off's reference register
     - 377.9
     - 395.6
     - 436.4
     - 20.22

The driving cell (BUFx4, 17.8 ps into the port at both), the input slew
(40.7 against 40.8 ps), the derates (from the same SDC) and the order of SPEF
and SDC play no part. The reference register accounts for 2.9 ps of the
2.65 ps gap. What is left, 0.2 ps the other way, is the two timers' delay
calculation on the data path, the capture clock and the hold time.

Fix
---

The flat timing now counts its port budgets from the register that sign-off
took in the same mode and corner, read from sign-off's effective SDC by
``scripts/budget_reference.py``, which fails unless every port delay names
one and the same pin. ``constraints/common.sdc`` takes that pin when
``::budget_reference_pin`` is set, and picks the register nearest the mean
otherwise, so the flow and sign-off are unchanged. The flat timing's log
still names its own choice. ``make flat-timing-bad`` shows the script failing
on an SDC with one delay without a reference pin and on one with two pins.

Result
------

``make flat-timing`` on the release 1.0 build (routed DEF sha256
6db27a56...), after the fix:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ps, flat / sign-off
     - hold ps, flat / sign-off before
     - hold ps, flat / sign-off after
   * - func SS
     - 7.5 / 15.4
     - 23.1 / 20.5
     - 20.2 / 20.5
   * - func TT
     - 151.4 / 151.4
     - 17.4 / 15.5
     - 16.6 / 15.5
   * - func FF
     - 222.0 / 221.0
     - 9.0 / 9.0
     - 9.4 / 9.0
   * - shift SS
     - 6443.9 / 6445.8
     - 23.1 / 20.5
     - 20.2 / 20.5
   * - shift TT
     - 6608.5 / 6610.1
     - 17.4 / 15.5
     - 16.6 / 15.5
   * - shift FF
     - 6704.8 / 6705.2
     - 9.0 / 9.0
     - 9.4 / 9.0

::

   FLAT TIMING PASS: setup within 10 ps and hold within 2 ps of sign-off in every mode and corner

The same target at commit 7c1a3f7, on the build of the third audit attempt
(the same routed DEF) and against a sign-off run of the slack check on it,
gave the same figures and passed, and ``make flat-timing-bad`` passed there
too.

The func SS setup slack stays 8.0 ps below sign-off's on a path between
registers (``u_bank`` pass-1 words into the filter), within the 10 ps bar and
on the pessimistic side. The row ``flat_timing_hold_SS`` is removed.
