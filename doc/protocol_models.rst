GELADA-TMU protocol models
==========================

The miss path of the texel cache is checked with two Murphi models before and
while its RTL is written. The first, ``formal/fill_link.m``, is a message model
of the fill link and the miss table. The second, ``formal/miss_pipeline.m``, is a
cycle model of TAG, TCMP and BANK around one cache set, with the pending buffer,
the launch registers, the install sequencer and the stall. Both are checked
with rumur, which generates a C verifier that explores every reachable state.
``formal/run_models.sh`` generates, compiles (``cc -O2 -mcx16``) and runs every
configuration with 4 threads and a 5 minute limit per run, and ``make model``
calls it.

Each model is as small as it can be while requests still collide: three line
addresses, two pending entries and a short miss table. Line addresses and ways
are scalarsets, so rumur folds states that differ only by renaming them. Fields
that mean nothing in a state (an empty entry, an unused line slot, a way that
does not hit) are undefined, so they cannot split states.

Running the models
------------------

``formal/run_models.sh`` runs all configurations below and exits non-zero if a
model fails, a generation or compile step fails, a run hits the time limit, or
a fault configuration gives no counterexample or a different one. A run that
cannot be decided is a failure. ``--list`` prints the run names, and
``--show RUN`` runs one configuration and prints its trace. Logs are kept in
``$MODEL_DIR`` (a temporary directory by default).

Switches are constants at the top of each model. The runner sets them in a copy
of the model and stops with an error if a constant is not found.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - run
     - switches
     - expected
   * - ``fill_link``
     - none
     - no error
   * - ``fill_link_reset_credit``
     - ``FAULT_RESET_CREDIT``
     - invariant "credit conservation" fails
   * - ``fill_link_short_reset``
     - ``FAULT_SHORT_RESET``
     - invariant "credit conservation" fails
   * - ``miss_pipeline``
     - none (4 lookups)
     - no error, no deadlock
   * - ``miss_pipeline_drain``
     - ``LOOKUPS=3``, ``DRAIN_CHECK``
     - no error, liveness holds
   * - ``miss_pipeline_shared_launch``
     - ``FAULT_SHARED_LAUNCH``
     - deadlock
   * - ``miss_pipeline_stale_compare``
     - ``FAULT_STALE_COMPARE``
     - "line resident in two ways"
   * - ``miss_pipeline_free_tag_cycle``
     - ``FAULT_FREE_TAG_CYCLE``
     - "tag port used by a read and an install"

Every fault configuration puts back one rule that a review found wrong, so each
one also shows that the checks can fail.

Fill link model
---------------

The model is event driven. Every rule is one message or one step of the block
or of the L1, and any interleaving is allowed, so beats can be separated by any
number of idle cycles and credits can return at any time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - item
     - block
     - model
   * - line addresses
     - 2^34
     - 4
   * - pending buffer entries
     - PendDepth (6)
     - 2
   * - miss table lines
     - 8
     - 3
   * - fill buffer beat slots, credits after reset
     - 4
     - 4
   * - lines needed by one missing lookup
     - up to 4
     - 1 or 2
   * - block resets per run
     - any
     - 1

The block side holds the pending entries, the miss table with a state per line
(queued, in the request register, taken by the L1, beat 0 in the fill buffer,
whole line in the fill buffer), the fill buffer slots, the credit pulses owed
and the pulse on its way. The L1 side holds its credit count, its queue of
taken requests and the beat it sends next. One beat and one credit pulse can be
on the link at a time. Each beat carries the line that the L1 answered, which
the block cannot see, so the model can check that the block files it under the
right line.

A message that the receiver does not expect stops the run as an error: a beat
with no outstanding request, a beat out of order, a beat with no free slot, a
request beyond the L1 queue, and a credit that would take the L1 above 4.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - how
   * - credits never exceed the slots
     - assertion at every credit the L1 takes, and outside reset the invariant
       L1 credits + beats on the link + used slots + owed pulses + pulse on the
       link = 4
   * - no lost or duplicated beat
     - outside reset, every line in the miss table that the L1 has taken owes
       exactly 2 beats between the L1 queue, the link and the fill buffer, and
       every other line owes none
   * - each line requested once
     - a request asserts that the line is not in the miss table, the L1 queue,
       the link or the fill buffer
   * - every waiting entry completes
     - rumur liveness (the pending buffer can always drain), no deadlock, and
       the invariant that every line an entry waits on is in the miss table
   * - data
     - a captured word must come from a beat that the L1 sent for the line
       that the entry waits on, and is written once

The one reset per run is enough for the liveness check. After the reset the
model is back in its start state, so every state before the reset is also
reached after it, where the reset can no longer be used to empty the buffer.

The model leaves out the beat data, the install itself (a line retires by
being installed or dropped, the choice does not matter here), the pipeline and
the stall, and link latency beyond one beat and one pulse in flight.

Miss pipeline model
-------------------

Every rule is one rising edge of ``clk``. The environment chooses, at each
edge, whether a lookup enters AG2 and which lines it needs, whether the oldest
requested line completes in the fill buffer, what the install sequencer does
(wait, use free cycles, or ask for the stall), which way it prefers, and
whether a stall from outside the miss path (bank conflict or return) is raised.
These choices cover every policy that the RTL may use.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - item
     - block
     - model
   * - sets
     - 64
     - 1
   * - ways
     - 2
     - 2
   * - line addresses in the set
     - any
     - 3
   * - lines per lookup
     - up to 4
     - 1 or 2
   * - pending buffer entries
     - PendDepth (6)
     - 2
   * - miss table lines
     - 8
     - 2
   * - fill buffer lines
     - 2
     - 2
   * - launch registers
     - 2
     - 2
   * - lookups per run
     - any
     - 4 (3 with the drain check)

A lookup takes two unstalled cycles in each of AG2, TCMP and BANK. The model
places each access at the edge that ends the cycle in which the SRAM samples
it.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - stage
     - phase
     - work at the ending edge
   * - AG2
     - 0
     - tag read of line slot 0
   * - AG2
     - 1
     - tag read of line slot 1
   * - TCMP
     - 0
     - compare of line slot 0, stall cause for the next cycle
   * - TCMP
     - 1
     - compare of line slot 1, launch, entry taken, bank read of pass 0
   * - BANK
     - 0
     - bank read of pass 1
   * - BANK
     - 1
     - the slot moves to FH with its result or launch

A tag read keeps, per line slot, whether it hits and in which way, and every
install updates this until the lookup holds an entry. The tags have a valid bit
per way, and the bank rows of each way record which line each beat row holds,
so a read of a row that an install has half written is seen. An install takes
two edges: the first writes beat 0 and clears the victim's valid bit, the
second writes beat 1 and the tag and sets the valid bit, and the line leaves
the miss table and the fill buffer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - how
   * - no line in two ways
     - invariant on the tags, and an assertion at every tag write
   * - no line requested twice
     - assertion at every request, and invariant that miss table lines are
       distinct (a line stays in the miss table until it leaves the fill
       buffer)
   * - bank words of the compared line
     - at every bank read of a hit line slot, both rows of the way must hold
       the line that the compare found
   * - each pending word written once
     - assertion at every bank write and capture into an entry, and no write
       into a free entry
   * - no complete entry overwritten
     - an entry is taken only when it is free, after a launch if needed
   * - no lost or duplicated result
     - a count of owed results must equal the lookups and launches in AG2,
       TCMP, BANK and FH plus the held entries, and a slot never carries a hit
       result and a launch together
   * - launch registers
     - invariant that a register is busy exactly while its slot carries a
       launch from TCMP through BANK
   * - SRAM ports
     - no bank read at an install edge, no tag read at an install's second edge
   * - deadlock freedom
     - rumur deadlock detection (no edge changes the state), and in the drain
       run the liveness property that the stall can always end with an empty
       pending buffer

Covers make every run reach the collision cases. A cover that is never hit
fails the run.

- a lookup stalled in TCMP swaps with a complete entry (second review, case 1),
- an install is forwarded to the finished compare of a waiting lookup (second
  review, case 2),
- free bank cycles are found with a tag read in the second cycle (second
  review, case 4),
- an install in free cycles, a dropped line, a stall on a full pending buffer
  and a stall on a full miss table.

The model leaves out the following.

- Bank conflicts and the return stall are only an arbitrary extra stall. Their
  own sequencers are not modelled.
- ``launch_hold`` and the 8-cycle wait are not modelled. The environment can
  leave any slot empty, which covers it for safety and for the drain check, but
  the model does not show that launches cannot starve under a full pipeline.
- Each run has at most 4 lookups (3 with the drain check). Without a bound the
  model did not finish in 10 minutes.
- With 3 lines and lookups of at most 2 lines, a frozen pipeline never holds a
  line in the fill buffer that blocks the line a waiting lookup needs, so the
  deadlock that the drop rule prevents (R2) is not reachable. The drop itself
  is reached and checked. R2 keeps its directed test.
- Fill beats, credits and reset are in the fill link model, and a line arrives
  here in one edge.
- Split quads, merges, the RRB and descriptor order are outside both models.

Rules for the specification
---------------------------

Writing the models forced the choices below. The RTL must follow them, and the
specification states them as rules.

Fill link and reset

- The block files each beat under its oldest request whose line is not yet
  whole in the fill buffer, and counts beat 0 and beat 1 itself.
- The two slots of a line are freed together, after the line has been captured
  by every waiting entry and installed or dropped. Each freed slot owes one
  credit pulse, and owed pulses leave one per cycle.
- Reset clears the owed pulses and gives no pulse for slots that it frees.
- From the first edge with ``rst_n`` low, the block takes no beat and the L1
  counts no pulse. The reset lasts longer than the link latency, so no beat or
  pulse sent before it arrives after it.

Miss table and pending buffer

- A line is in the miss table from its request until it leaves the fill
  buffer. A line in the miss table is never requested.
- A lookup takes an entry only if the miss table has room for every line it
  misses that is neither in the miss table nor in the fill buffer. Otherwise it
  waits in TCMP and raises the stall.
- A line is captured at the edge at which its second beat is written, into
  every word that waits on it. This includes an entry taken at that same edge.
- A lookup that takes an entry at the edge at which a line leaves the fill
  buffer still captures that line, because it searches the fill buffer as it
  was before the edge.
- An entry is complete when every word it needs is written, and only then can
  it launch.

Stall, launch and swap

- The stall cause of a lookup that needs an entry is computed at the edge that
  ends TCMP phase 0, from both compare results forwarded through that edge.
  The lookup stalls if it misses, holds no entry, and either the miss table
  has no room or there is no free entry and no complete entry that can launch.
  This makes the cause known one cycle early.
- At every edge that ends a TCMP phase 1 cycle, stalled or not, the slot in
  TCMP launches the oldest complete entry if it holds no lookup or a lookup
  that misses, and has not launched yet. A waiting lookup then takes the free
  entry at the same edge, and its stall ends in the next cycle.
- Launch register p is loaded at the TCMP phase 1 edge of a slot of parity p
  and freed at the edge at which that slot moves from BANK to FH. The register
  of the slot in TCMP is therefore always free.

Install and forwarding

- An install's first cycle clears the victim's valid bit. This is also applied
  to a tag read taken at the same edge.
- An install's second cycle writes the tag and sets the valid bit. It is
  forwarded to every tag read taken at an earlier edge by a lookup that holds
  no entry, in AG2 or in TCMP, whether its compare has finished or not.
- Forwarding stops when a lookup takes its entry. From then on the source of
  every word (own bank pass or capture) is fixed.
- A tag read and an install's second cycle never fall on the same edge.
- An install uses free cycles only if neither of its two edges has a bank read
  and its second edge has no tag read, judged from the stage contents as if the
  pipeline were not stalled. Otherwise the sequencer asks for the stall, starts
  in a stalled cycle and holds the stall through its second cycle.
- The victim is a way that no line slot of the lookups in TCMP and BANK hits,
  including a TCMP line slot whose compare has not finished. If both ways are
  protected at a stalled edge, the line is dropped.
- Lines are installed in the order in which they arrived.

Results
-------

All runs are on this machine with 4 threads. The state and rule counts of a
fault run vary a little with thread timing, because the run stops at the first
counterexample found.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 16 10

   * - run
     - result
     - states
     - rules fired
     - seconds
   * - ``fill_link``
     - pass
     - 69,662
     - 474,580
     - 3
   * - ``fill_link_reset_credit``
     - counterexample
     - 73
     - 373
     - 0
   * - ``fill_link_short_reset``
     - counterexample
     - 66
     - 334
     - 0
   * - ``miss_pipeline``
     - pass
     - 3,455,252
     - 30,948,480
     - 126
   * - ``miss_pipeline_drain``
     - pass
     - 452,438
     - 3,408,924
     - 56
   * - ``miss_pipeline_shared_launch``
     - counterexample
     - 413,018
     - 2,590,954
     - 9
   * - ``miss_pipeline_stale_compare``
     - counterexample
     - 1,228,930
     - 8,628,210
     - 32
   * - ``miss_pipeline_free_tag_cycle``
     - counterexample
     - 2,131
     - 3,788
     - 0

The whole script takes about 4.5 minutes.

Counterexamples as directed tests
---------------------------------

Each counterexample below is written as a test for the testbench. Lines A, B
and C are three lines in one set. For example, lines 0x000, 0x042 and 0x084
all map to set 0. In the block, "fill the pending buffer" means PendDepth
lookups.

Shared launch register (second review, case 1)
``````````````````````````````````````````````

The model with one launch register for both slot parities deadlocks. Two
lookups that miss A take both entries, and A then arrives, so both entries
complete. A third lookup that misses A reaches TCMP, launches one complete
entry and takes it, so its slot carries the launch into BANK. A fourth lookup,
right behind it, misses B and finds no free entry. The other entry is complete,
but the only launch register is held by the slot in BANK, so the lookup raises
the stall. The stall freezes BANK, the register is never freed, and the stall
never ends.

Test: fill the pending buffer with lookups that miss A, hold A back until all
of them hold entries, then deliver A. Issue, back to back, one more lookup
that misses A and then one that misses A and B. Expected: no stall lasts more
than a few cycles, every quad gets exactly one result, and A and B are each
requested once.

Stale miss in a finished compare (second review, case 2)
````````````````````````````````````````````````````````

Without forwarding to finished compares, a line ends up in both ways. A lookup
misses C and takes an entry, and a second lookup that misses C takes the other
entry. C arrives and completes both. A third lookup misses C and A, launches
one entry and takes it, and requests A. A fourth lookup misses C and B and
stalls in TCMP, because the miss table is full. While it waits, C is installed
into way 1 and leaves the miss table, and A arrives and is installed. The
waiting lookup keeps its old miss on C. When it takes its entry it finds C in
neither the miss table nor the fill buffer and requests it again, and the
second copy of C is installed into way 0.

Test: fill the pending buffer with lookups that miss C and D. Deliver C at once
and hold D back, so that C is captured and installed while every entry still
waits on D. Issue a lookup that misses C and B while the buffer is full, and
deliver D after C has been installed. Expected:
C is requested exactly once, no fill request is made for a line that the set
holds, and every result is correct. The bench's cache model should flag a
request for a resident line.

Install in free cycles with a tag read (second review, case 4)
``````````````````````````````````````````````````````````````

When free bank cycles are used without looking at the tag SRAMs, the tag write
of the second cycle meets a tag read. A lookup misses both its lines, C and A,
so it reads no bank, and C arrives while it is in TCMP. The install of C starts
in the bank cycles that this lookup leaves free, at the edge at which a new
lookup enters AG2, and its second cycle writes the tag at the edge at which the
new lookup reads its tags.

Test: issue a lookup that misses two lines of one set, followed by a lookup on
every slot, and deliver the first line so that it completes while the missing
lookup is in TCMP. Sweep the delivery over a window of 8 cycles. Expected: every
lookup behind it hits or misses according to the tags after the install, no
tag macro returns X to a compare, and all results are correct.

Credits after reset (R6)
````````````````````````

If the block still sends the credit pulses owed before a reset, or pulses for
slots that the reset freed, the L1 ends up with more credits than slots. In the
trace a lookup misses, its request is taken, beat 0 is written into the fill
buffer, and the block is reset. After the reset the L1 has 4 credits and the
block still owes one pulse for the slot.

Test: reset the block for 4 cycles while beat 0 of a line is in the fill buffer
and beat 1 has not been sent, and again with both beats present. Expected: no
``fill_rsp_credit`` pulse until a beat has been taken after the reset, and the
L1 model never holds more than 4 credits.

Reset shorter than the link (R6)
````````````````````````````````

If the reset can end while a beat is still on its way, the beat arrives after
the reset with no request behind it, and the L1 holds 4 credits with one more
beat outstanding. In the trace a lookup misses, the L1 sends beat 0, and the
block is reset and released before the beat arrives.

Test: assert ``rst_n`` for exactly 4 cycles, starting in the cycle after the
L1 sends beat 0, and again when it sends beat 1. Expected: the beat is
ignored, the first response after reset answers the first request after reset,
and a miss in the first cycle after reset returns a correct result.
