GELADA-TMU specification
========================

GELADA-TMU is the texture unit front end of one GPU cluster. Four shader cores
send quads of texel-space coordinates, and the block answers each quad with one
bilinear RGBA8 result, read through an 8 KB two-way texel cache that is filled
from the adjacent cluster L1. A 288-bit bus of the neighbouring cluster crosses
the block in two flop stages. The block is one flat hard macro on ASAP7 at
1.0 GHz, with about 70,000 standard cells (69,729 after synthesis of the
frozen RTL) and eight SRAM macros, and the same macro is placed in all four
clusters.

What is seen at the ports is given in the interface specification, and this
note does not repeat it. This note fixes the clocking, the reset, the pipeline and
its units, the memories, the stall and miss rules, the floorplan and the
budgets. The requirements are those of the GELADA-TMU partition hand-off. The
protocol models check the miss path rules stated below, and the design review
record lists the faults found in the plan with the test or run that covers each.

Clocking and modes
------------------

There is one clock, ``clk``, and no asynchronous domain. Two modes are timed,
each held by case analysis on the test inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - mode
     - ``clk`` period
     - case analysis
     - use
   * - ``func``
     - 1.000 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - normal operation
   * - ``shift``
     - 10.0 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan load and unload on 8 chains

Every register is a scan flop with no asynchronous set or reset. Clock gates
are the kit's ``ICGx1_ASAP7_75t_R`` behind the ``tmu_icg`` wrapper, with ``SE``
driven by ``test_mode`` so that every gate is open in shift. There is one gate
per stage register group and region, some tens in all. Registers that carry a
reset, and the port registers, stay on ``clk`` and hold through an enable. The
exceptions are the descriptor table (see Reset) and three groups of port
registers. The ingress entries are gated by an enable that takes
``reqN_valid`` with the registered ready, and each beat slot of the fill buffer
by one that takes ``fill_rsp_valid``. The return data and tag registers are
gated too. Their gate opens for every result that the port waits for, ready or
not, because they are read only with ``retN_valid``, and ``retN_ready`` thus
reaches only the valid bits and the stall registers. A gate's clock arrives
well before the registers' mean, which the port budget counts from, so an input
into a gate's enable loses that difference (180 ps in the first layouts).
Sign-off times the ingress and fill buffer enables against this early gate
clock.

Reset
-----

``rst_n`` is active low and synchronous. ``tmu_reset`` samples it into
``rst_q1``, a boundary flop at the south edge, and registers that once more into
``rst_q2``, which is cloned once per floorplan region. A register with a reset
takes its reset value at each edge at which its copy of ``rst_q2`` is low. The
reset wins over the stall enable. The descriptor table's clock gates are the
only gates with a reset register behind them, and they are forced open while
their region's ``rst_q2`` is low. Only control state is reset: valid bits,
pointers, counters, the stall and phase bits, the sequence counters and the
descriptor table. Wide data registers and the SRAMs are not reset, because the
valid bits and written flags decide whether their contents are used.

The port side follows the earlier stage so that no port takes a transfer while
the logic behind it is in reset. ``reqN_ready`` is low, and ``fill_rsp_valid``
and credit pulses are ignored, while ``rst_q1`` or ``rst_q2`` is low. The
resulting port timing (``reqN_ready`` closed from cycle k + 2 to cycle m + 2)
is given in the interface specification. The pass-through has no reset.

The minimum length of ``rst_n`` is 4 cycles. The reset path is the boundary
flop plus one stage, so a low ``rst_n`` at edge k reaches every ``rst_q2`` copy
for the edges k + 2 onwards, and every control register is reset by a single
edge with its copy low. A 4-cycle reset gives each register 4 such edges. The
first of them clears ``stall_q`` and ``phase_q``, so the remaining three also
reach any register whose enable depends on them. Packets taken in cycles k and
k + 1 and fill beats sent from cycle k on are dropped by these edges or never
taken. Reset tests run at this length, alone and in mid-traffic.

Pipeline
--------

A lookup is a quad, or one pixel of a split quad, that needs cache data. The
front end takes one quad a cycle, and the lookup pipeline takes one lookup
every two cycles as two passes of two pixels (pass 0 is pixels 0 and 1, pass 1
is pixels 2 and 3). Quads that merge or attach cost no lookup.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 20 68

   * - stage
     - unit
     - function
   * - ACC
     - ``tmu_ingress`` (x4)
     - two-entry buffer per port with sequence numbers
   * - ARB
     - ``tmu_arb``
     - round-robin leader, same-cycle merge, RRB attach, lookup id, requester
       table write
   * - DSC
     - ``tmu_desc``
     - descriptor table, read and written in pipeline order, one registered
       copy per pixel unit
   * - AG1
     - ``tmu_addr_px`` (x4)
     - footprint, weights, repeat or clamp-to-edge
   * - AG2
     - ``tmu_addr``
     - tile columns and rows, line addresses, split and conflict flags, tag
       set addresses
   * - TAG, TCMP
     - ``tmu_tag``
     - two tag reads a cycle (copy A and copy B), compare with install
       forwarding, valid bits and LRU
   * - BANK
     - ``tmu_bank``
     - four bank reads a pass, hold registers, conflict and install sequencer
   * - XBAR
     - ``tmu_xbar``
     - per-pixel word registers, texel select
   * - FH, FV
     - ``tmu_filt`` (x2 lanes)
     - horizontal lerps kept to 16 bits, vertical lerp rounded half up
   * - RET
     - ``tmu_ret``
     - 128-bit assembly, requester table, return registers
   * -
     - ``tmu_miss``
     - miss table, fill request queue, fill buffer, credits, capture, install
   * -
     - ``tmu_pend``
     - pending buffer and the two launch registers
   * -
     - ``tmu_stall``, ``tmu_reset``, ``tmu_pt``
     - stall clones and phase, reset copies, pass-through

SRAMs sit behind ``tmu_sram_tag`` and ``tmu_sram_bank``. ``PendDepth`` is a
parameter of ``gelada_tmu``, passed down to ``tmu_pend``.

Slots and phase
~~~~~~~~~~~~~~~

``phase_q`` is one bit that toggles at each edge at which ``stall_q`` is low. A
lookup spends two consecutive unstalled cycles in each of AG2, TCMP, BANK and
FH, the first of them with ``phase_q`` = 0 at AG2. These two-cycle
positions are called slots, and a slot's parity alternates from one slot to the next. ARB
issues a new lookup only in a cycle with ``phase_q`` = 1, so that it reaches AG2
three cycles later in phase 0. Descriptor writes and attaches pass ARB in either
phase.

While no ingress head is valid, ARB, DSC, AG1, AG2, TCMP, BANK, FH and RET
hold no lookup, no split quad is in flight (from the AG2 edge at which it is
found to need a split until RET delivers its result, also while its
sub-lookups wait in the split sequencer), no pending entry is valid and no
fill line waits or installs, ``phase_q`` is held at 1. A quad that arrives
at an idle block therefore issues in its first ARB cycle.

Hit schedule
~~~~~~~~~~~~

Cycle 0 is the cycle of the accepting handshake. A hit without contention
returns in cycle 13, and the limit is 14. The spare cycle stays unused, so no
register may be added on the hit path, for the stall and broadcast nets
either.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - phase
     - work
   * - 0
     -
     - ingress buffer written
   * - 1
     - 1
     - ARB picks the leader, merges, attaches and takes a lookup id
   * - 2
     - 0
     - DSC reads the descriptor into one register per pixel unit
   * - 3
     - 1
     - AG1 wraps or clamps x0, x1, y0, y1 and forms wx, wy
   * - 4
     - 0
     - AG2 forms tile columns, rows and line addresses, and drives the tag set
       addresses of lines 0 and 1
   * - 5
     - 1
     - tags of lines 0 and 1 out, set addresses of lines 2 and 3 driven from
       the AG2 registers
   * - 6
     - 0
     - TCMP of lines 0 and 1, tags of lines 2 and 3 out
   * - 7
     - 1
     - TCMP of lines 2 and 3, hit or miss, pending entry on a miss, bank rows of
       pass 0 driven
   * - 8
     - 0
     - pass 0 data out to the per-pixel word registers, pass 1 rows driven
   * - 9
     - 1
     - pass 1 data out, XBAR and FH of pass 0
   * - 10
     - 0
     - FH of pass 1, FV of pass 0
   * - 11
     - 1
     - FV of pass 1
   * - 12
     - 0
     - RET assembles the result, reads the requester table and loads the
       return registers
   * - 13
     -
     - ``retN_valid`` high

Both bank passes start after the second tag compare, so the schedule does not
depend on which lines a pass uses. The split of work between cycles 8 and 12
may move as long as the latency stays 13 and each stage meets the period at SS.

Front end
---------

Ingress and order
~~~~~~~~~~~~~~~~~

Each port has a two-entry buffer whose write side is outside the stall, so it
takes every transfer that its ready promised. Each entry carries ``seq[3:0]``,
the number of descriptor writes accepted before it, modulo 16. Packets
accepted in the same cycle count in port order, port 0 first, and a write
carries its own number. ``applied_q[3:0]`` counts the writes that have passed
ARB.

- ARB may take a quad head only if its ``seq`` equals ``applied_q``.
- ARB may take a write head only if its ``seq`` equals ``applied_q`` and no
  quad with that ``seq`` is in any ingress buffer.
- A write goes through ARB alone, closes every RRB entry, and updates the table
  in DSC.

At most 8 packets wait in the ingress buffers, so a difference of 16 writes
cannot alias.

Arbitration, merge and attach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbitrate, compare and merge loop closes in one cycle in ARB. The leader is
the next head in round-robin order that may go. Every other head that may go,
with equal coordinates and descriptor index, merges into the leader's lookup.
A head equal to an open entry of the recent-request buffer (RRB) attaches to
that lookup, unless its port is already a requester of it, because a port takes
one result per cycle.

The RRB has 4 entries, each with coordinates, descriptor index, lookup id, port
mask and age. An entry opens when its lookup is created and closes after 6
unstalled cycles, when it is replaced (oldest first), or on a descriptor write.
ARB writes the requester table in ``tmu_ret`` from its output register, and the
window of 6 cycles keeps the last such write at least 4 cycles ahead of the RET
read of that id.

Attaching can be switched off by the descriptor-write bit ``no_attach``
(interface specification, Descriptor fields). ARB keeps it in one register.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - register
     - reset
     - load
   * - ``no_attach_q`` (``tmu_arb``)
     - 0
     - bit 44 of the write head's ``u`` at the edge at which a descriptor write
       passes ARB (``advance`` and ``write_go``), whichever descriptor it writes

While ``no_attach_q`` is 1, a new lookup opens no RRB entry, and the clock gates
of the entry keys stay closed. The write that sets the bit has already closed
every entry, so nothing can attach, and the packet after the write is the first
one affected. A quad equal to one in flight then takes a lookup of its own.
Everything else in ARB is unchanged: the RRB pointer still moves on with each
lookup, equal heads still merge in the same cycle, and lookup ids and
requester-table writes are taken as before. Results and the 13-cycle hit
latency are the same with either value. A write with the bit clear lets the
next lookup open an entry again.

A new lookup needs a free lookup id (16 ids, freed by ``tmu_ret`` when the
result is delivered) and a free issue slot. The issue slot is held locally,
without the global stall, for the two-cycle issue rate, for the sub-lookups of
a split quad and for ``launch_hold``.

Address generation and split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AG1 computes each pixel's footprint and weights from the sampling rules of the
interface specification. The lerps use the factored form
256 * t0 + w * (t1 - t0), which gives the same values with half the product
bits.

AG2 forms at most two tile columns (colA, colB) and two tile rows (rowA, rowB)
per lookup, and numbers its lines {row select, column select}. Line 0 is
(colA, rowA), line 1 (colB, rowA), line 2 (colA, rowB) and line 3
(colB, rowB). A line is unused when no texel needs it.

A quad whose texels span more than two tile columns or more than two tile rows
is split into four single-pixel lookups, issued one every two cycles, with the
front end held. A single pixel always fits in two columns and two rows. Only
one split quad is in flight at a time, so AG2 waits for RET to deliver the
previous one. The sub-lookups share the quad's lookup id, and RET assembles them
in one assembly register.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - macro
     - count
     - size (um)
     - contents
   * - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.00
     - tags of way 0 and way 1, copy A and copy B, one row per set
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - data banks, two 64-bit words of each line per bank

Valid bits (64 sets x 2 ways) and LRU (64 bits) are flops in ``tmu_tag``.
Every macro pin is on M4 along one edge. A read is issued only in an unstalled
cycle, and its data is valid for one cycle after the edge. It is caught at that
edge in a hold register, one per phase, whatever the stall, so that a frozen
consumer loses nothing and the SRAM is free during a stall. The bank sequencer
is the exception and reads in stalled cycles (see Stall).

Lines, sets and banks
~~~~~~~~~~~~~~~~~~~~~

L is the 34-bit line address. Texel (x, y) lies in word
w = {y[1:0], x[1]} of its line, and the low or high half of the word is chosen
by x[0].

- Set = L[5:0] XOR {L[10:6], 0}, and tag = L[33:6] (28 bits). Consecutive lines
  never share a set, nor do vertically adjacent tiles except in a texture
  8 texels wide. Two lines of one lookup can therefore share a set (there, or
  at a wrap), and the two ways then hold both.
- Copy A reads line 0 and then line 2, copy B line 1 and then line 3. Each copy
  is two macros, one per way.
- Bank b = {y[0], x[1]}, and its row is {way, set, y[1]} (8 bits). A pixel's
  footprint touches each bank once at most, so a pass needs at most two reads
  of a bank. A pass conflicts at bank b when its two pixels need different
  (line, y[1]) there.
- Fill beat j holds the texel rows 2j and 2j + 1, the words with y[1] = j. Its
  64-bit word k (bits [64k+63:64k]) belongs to bank k, so a beat writes one word
  into each bank at row {way, set, j}.

Stall
-----

The global stall is one registered signal, ``stall_q``, computed in
``tmu_stall`` from causes known one cycle ahead and cloned with identical
next-state logic once per region (north, centre, west banks, east banks, south,
return). When a clone is high in cycle t, every pipeline register from ARB to
RET in its region keeps its value at the edge that ends cycle t. The causes are
these.

- The pending buffer or the miss table cannot take a miss. The cause is
  predicted from registered compare results in a lookup's first TCMP cycle: it
  is raised when some line slot that the lookup uses is not yet a known hit, and
  there is no free or complete entry, or fewer free miss-table rows than the
  slots that may miss and are not already in the table. The lookup then waits in
  its second TCMP cycle until the compares of all its lines are registered and
  it either hits or finds room. A hit can therefore lose one or two cycles while
  the buffer is full, and the testbench bounds such a hit at 16 cycles.
- A bank conflict in the next pass, from the conflict flags that AG2 computed.
- An install that takes its two bank cycles by the stall.
- A result in RET that will still wait after the next edge while another result
  moves into RET. It is computed from ``retN_ready`` at that edge.

The stall does not reach the port registers (ingress write side, return
registers, fill request register, credit pulse), the fill buffer, capture, the
install sequencer or the SRAM hold registers.

The bank sequencer does the second read of a conflicting pass and the two
install cycles while the rest is frozen. A conflict read goes first. An install
starts only after the lookup in BANK has done all its reads, and a lookup counts
as a hit on its ways until its last bank read.

Miss path
---------

A missed lookup takes a pending buffer entry at TCMP and completes there without
the lookup pipeline. ``PendDepth`` is 4 (4 to 8 allowed). It was set after the
first synthesis, which gave 68,858 cells at depth 4 and 76,783 at depth 8, so 4
is the least depth allowed and the nearest to the first estimate of 50,000
cells (runs/synth_first.rst). An entry holds the lookup
id, pixel mask, weights and texel selects, and one 64-bit word per pixel and
bank (4 x 4 words) with a written flag and the line it comes from. Words of
lines that hit are written from the lookup's own bank passes, and words of
missing lines are captured from the fill buffer. Each word is written once.

Launch
~~~~~~

There are two launch registers, one per slot parity, which travel with their
slots. In the second TCMP cycle of a slot that will leave FH free (no lookup, or
a lookup that misses), the oldest complete entry is copied into that slot's
launch register and freed in the same cycle. The slot then carries the launch
into FH in place of bank data. A lookup that waits in TCMP can therefore always
move a complete entry into its own slot's register and take that entry. When a
complete entry has waited 8 cycles, ``tmu_pend`` raises ``launch_hold`` and ARB
issues nothing in its next phase-1 cycle.

Capture and install
~~~~~~~~~~~~~~~~~~~

A line in the fill buffer is captured and later installed, and the two steps
are separate. Capture starts once both beats are in the fill buffer and never
waits. It reaches every entry that waits on the line and every lookup that
misses the line while it is still in the fill buffer.

An install writes beat 0 into the four banks and clears the victim's valid bit
in its first cycle, then writes beat 1 and the tag into both copies of the way
and sets the valid bit in the second. It uses two bank cycles that the pipeline
leaves free only if the tag SRAMs are also free in its second cycle, and
otherwise takes both cycles by the stall. The victim is a way that no lookup
between TCMP and its last bank read has hit. If neither way qualifies while the
pipeline is frozen, the line is dropped after capture and not installed.

The set, way, tag and valid bit of each install are forwarded to every tag read
taken before the write and not yet compared. They are also forwarded to the
finished compare of a lookup that waits in TCMP without an entry. When that
lookup takes its entry, it searches the miss table and fill buffer again for
its missing lines, and a line installed meanwhile counts as a hit.

Miss table, fill buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss table holds 8 lines, each requested or arrived. A missing line that is
in the miss table or in the fill buffer is not requested again. A lookup enters
its missing lines only after it holds an entry, and it takes an entry only when
the miss table has a row for each of its new lines, so a short miss table stalls
the pipeline through the cause above. Capture
matches by line address, so it also reaches entries whose line is not yet
requested.

The fill buffer has 4 beat slots (two lines). A slot is freed, and
``fill_rsp_credit`` pulsed, once its line has been captured by all waiters and
installed or dropped. The credit count after reset is the constant 4, with no
pulses.

Rules that hold
~~~~~~~~~~~~~~~

The protocol models check these rules, and the testbench checks the results
that follow from them.

- Fills, capture, credits and the pass-through never wait on the stall.
- Each pending word is written once, and a complete entry is not overwritten
  before it launches.
- A line is never resident in two ways, and never requested twice while it is
  in flight or in the fill buffer.
- No lookup reads a bank word of a line other than the one its compare found.
- Only a full fill buffer, miss table or pending buffer waits, and each empties
  without help from the frozen pipeline.

Floorplan
---------

Outline
~~~~~~~

The first estimate of 15,000 flops and 50,000 cells was 40% short. Synthesis
of the frozen RTL gives 17,542 flops and 69,729 cells, 12,068 um2 of cells
with scan flops, and 3,160 um2 of macros (4 x 702.2 plus 4 x 87.8). At 53%
utilization with macros counted, the core needs 28,733 um2. On the placement
grid at 1.5:1 that gives a core of 208.224 x 138.240 um and a die of
210.384 x 140.400 um (29,538 um2), which joined the specification's limits at
RTL freeze.

Regions
~~~~~~~

The coordinates below are those of the release layout, on the die of
210.384 x 140.400 um with y = 0 at the south edge and x = 0 at the west edge.
The floorplan script places every macro by query from these rules, and a
placement keep-out of 1.08 um surrounds each macro.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - region
     - place (um)
     - contents
   * - north band
     - y 94.92 to 140.4
     - each core's ingress and return registers under its pin group, in the
       top 20 um, and ARB, RRB, DSC, AG1, AG2 and TCMP above the central column
   * - bank row
     - y 50.76 to 94.92
     - west pair (banks 0 and 1) from x 24.57, east pair (banks 2 and 3)
       ending at x 185.848, macros at y 51.84 to 93.84
   * - bank channels
     - 12.008 um between the banks of each pair, x 41.29 to 53.298 and
       157.12 to 169.128
     - bank hold registers, bank address and control drivers
   * - central column
     - x 70.018 to 140.4, in the bank row
     - tag row at its top (y 87.84 to 93.84), crossbar and filter lanes below it
   * - side strips
     - x 0 to 24.57 and 185.848 to 210.384, in the bank row
     - pass-through stage 1 (west) and stage 2 (east), held in the regions
       ``pass_stage1`` (x 1.08 to 7.08) and ``pass_stage2`` (x 203.304 to
       209.304), both from y 40.76 to 104.92
   * - south band
     - y 0 to 50.76
     - fill response register, fill buffer, miss table and fill queue at the
       fill pins in the middle, pending buffer and launch registers along the
       band, reset boundary flop and clock entry

The macros are placed as follows (lower-left corner of each outline).

.. list-table::
   :header-rows: 1
   :widths: 46 22 20 12

   * - instance
     - macro
     - place (um)
     - orientation
   * - ``u_bank.g_bank[0].u_mem.u_macro``
     - ``fakeram_256x64``
     - 24.57, 51.84
     - MY
   * - ``u_bank.g_bank[1].u_mem.u_macro``
     - ``fakeram_256x64``
     - 53.298, 51.84
     - R0
   * - ``u_bank.g_bank[2].u_mem.u_macro``
     - ``fakeram_256x64``
     - 140.4, 51.84
     - MY
   * - ``u_bank.g_bank[3].u_mem.u_macro``
     - ``fakeram_256x64``
     - 169.128, 51.84
     - R0
   * - ``u_tag.g_copy[0].g_way[0].u_mem.u_macro``
     - ``fakeram7_64x28``
     - 72.144, 87.84
     - MY
   * - ``u_tag.g_copy[0].g_way[1].u_mem.u_macro``
     - ``fakeram7_64x28``
     - 90.018, 87.84
     - R0
   * - ``u_tag.g_copy[1].g_way[0].u_mem.u_macro``
     - ``fakeram7_64x28``
     - 105.732, 87.84
     - MY
   * - ``u_tag.g_copy[1].g_way[1].u_mem.u_macro``
     - ``fakeram7_64x28``
     - 123.606, 87.84
     - R0

Each bank pair is mirrored, with the bank west of the channel in MY and the one
east of it in R0, so the pins of both banks face the channel. Read data (all
``rd_out`` pins lie in the lowest 18.2 um of a bank) leaves the bottom of the
channel and reaches the crossbar through the top of the south band. Write data
enters from the same side, and bank addresses enter from the top. The four tag
macros form one row, as two pairs (copy A west, copy B east) mirrored in the
same way about a 3.244 um pin channel each, 66.092 um wide in all (x 72.144 to
138.236). The tag read data goes up to the compare directly above the row.

The central column is 70.382 um wide, which is the tag row with 2.16 um on each
side. The core's width beyond the bank row goes to the side strips. Below the
tag row it leaves 70.4 x 36.0 um (2,534 um2) for the crossbar and filter lanes.
Their 784 flops and 2,240 product bits in the factored form take about 1,300
um2 by this estimate, 51% before timing repair. The first placed run gives the
figure.

Pins
~~~~

Pins on the north and south edges are on M5, those on the west and east edges
on M4. Both layers have a 0.048 um pitch, and pins stand at two tracks
(0.096 um).

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 14 20

   * - edge
     - ports
     - pins
     - span (um)
     - edge (um)
   * - north
     - per core, core 0 at the west: request (206) then return (138)
     - 1,376
     - 132.1
     - 210.4, 63% used
   * - south
     - fill request (42) and fill response (258) in the middle, with ``clk``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
       (20) beside them
     - 320
     - 30.7
     - 210.4
   * - west
     - ``pt_in[287:0]``
     - 288
     - 27.6
     - 140.4, within the banks' 42 um
   * - east
     - ``pt_out[287:0]``
     - 288
     - 27.6
     - 140.4, within the banks' 42 um

Each core's group of 344 pins spans 32.9 um inside its quarter of the north
edge (51.5 um, the quarters running from x 2.16 to 208.224), with its ingress
and return registers within 20 um of the pins. In the release layout the groups
lie at x 20.748 to 53.676, 65.868 to 98.796, 111.66 to 144.588 and 156.78 to
189.708, each at the side of its quarter nearer the centre. The fill pins lie
at x 73.644 to 102.348 and the clock, reset and test pins just west of them at
x 71.724 to 73.548. The pass-through pins lie beside the banks, at y 64.716
to 92.268 on the west edge and y 61.836 to 89.388 on the east edge.

Pass-through
~~~~~~~~~~~~

Stage 1 is placed within 25 um of the west edge and stage 2 within 25 um of the
east edge, both in the side strips. Over the macros M1 to M4 are blocked and M5
and M7 run north to south, so the bus crosses the bank row on M6, and M6 over
the bank row carries nothing else.

A bank is 42 um tall, which is 656 M6 tracks at 0.064 um. The M6 straps are
VDD and VSS pairs, 0.288 um wide and 0.096 um apart, on a 5.4 um pitch. With
the 0.072 um spacing that the kit requires next to a strap, a pair blocks
about 13 tracks, and 7.8 pairs cross a bank, so 553 tracks are left. The tag
grid (see Power grid) adds M6 pairs over the tag row, at the top of the bank
row, which leaves 514 rows of the bank row's height free of straps across its
whole width. After the router's 25% layer adjustment, 385 are usable for the
288 bits, a spare of 97 tracks (25%). A 4.32 um pitch would leave fewer, so
the grid keeps 5.4 um over the bank row. The bus also crosses the channels
and the central column on M6, where it takes 288 of their tracks; over the
tag macros half the M6 tracks are straps, so bits at the tag row's height
step down into the central column below it.

Clock, power and scan
~~~~~~~~~~~~~~~~~~~~~

The clock enters at the middle of the south edge, beside the fill pins. The
tree is built for the registers first, and the SRAM clock pins are then joined
at a point where they arrive no later than the registers that drive their
inputs. Port registers on all four edges are balanced to within 30 ps of their
mean arrival at every corner.

Signals use M1 to M7. The power grid is given under Power grid below.

Scan uses 8 chains of equal length within one flop for the 17,543 flops:
chains 0 to 6 hold 2,193 flops and chain 7 holds 2,192. Each chain takes one
of eight strips from west to east and is stitched by placement, and once the clock tree is built its flops are put
in order leaf by leaf along the same path, so that a scan link rarely crosses
leaves and needs no hold buffer. Chain inputs and outputs are on the south
edge.

Power grid
~~~~~~~~~~

Release 1.1's grid left 12.1 mV (1.73%) of drop at the tag macros, half of
it in their own connection and a quarter in M6 (runs/ir_share.rst). The
block now keeps to 1.0% a rail (see Power and cells), and the grid is:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - layer
     - core grid
     - over each tag macro (its own grid)
   * - M1, M2
     - rails following the rows, 0.018 um
     - (blocked by the macro)
   * - M5
     - VDD and VSS pairs, 0.12 um wide, 0.072 um apart, 2.7 um pitch;
       V2 to V4 stacks at the rails; two-cut V5 arrays to M6
     - pairs 0.216 um wide, 0.096 um apart, 1.35 um pitch, one pair astride
       the macro's centre; V4 arrays of two bar cuts, each the strap's
       width, on every M4 rail, and four-cut V5 arrays to M6
   * - M6
     - pairs 0.288 um, 0.096 um apart, 5.4 um pitch
     - four pairs, 0.288 um, 1.536 um pitch, across the 6 um
   * - M7
     - pairs 0.544 um, 0.416 um apart, 10.8 um pitch
     - three pairs, 0.544 um, 5.4 um pitch, the middle one astride the
       centre
   * - M8
     - VDD and VSS straps, 1.6 um, alternating every 2.7 um (5.4 um pitch
       a net), so that both nets cross every tag macro
     - (the core's, connected to the tag M7)
   * - M9
     - 1.6 um, 10.8 um pitch a net; the straps are the supply pins
     - (the core's)

The core's M5, M6 and M7 straps stop at each tag macro's 1.08 um halo, and
the tag grid takes their place over the macro. The data macros keep the
core grid: their M4 rails reach the core's M5 straps, and about eight M6
pairs cross each of them. Via arrays between M6 and M9 take the cut pitches
of the deck's spacing rules (0.078 um to M8, 0.114 um to M9).

Expected drop, from the layout estimate on release 1.1's placement
(runs/ir_share.rst): 3.6 mV (0.52%) at the worst tag macro and 3.2 mV at
the data macros, against 12.1 and 4.2 mV.

Signal tracks left free of straps (0.072 um from a strap), against release
1.1's grid: over a tag macro 47% of M5 (81%), 45% of M6 (76%) and 71% of M7
(85%); over the bank row 514 M6 rows (553); elsewhere unchanged. M8 and M9
carry no signals.

The supply pins and the abstract's open columns do not change: 19 VDD and
19 VSS pins on M9, 1.6 um wide, 10.8 um apart, over the core's height (1.071
to 139.329 um).

Spare cells
~~~~~~~~~~~

Spare cells are placed in the layout so that small logic fixes after the
base layers are fixed need only metal. The usual fixes are a gate in a cone, an
inverter or buffer on a net, a hold buffer and a register. Each island holds one
cell of each kind below, all RVT, 16 cells and 1.82 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cells
     - use
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - two-input gating, and any function in two or three levels
   * - XOR2x1, XNOR2x1
     - compares and parity
   * - AOI21x1, OAI21x1
     - set, clear and hold terms of a register's next state in one gate
   * - AO22x1
     - a 2:1 select, since the kit has no mux cell (with an inverter)
   * - INVx1, INVx4, BUFx2, BUFx4
     - inversion, repeaters and hold buffers of two strengths
   * - SDFHx1
     - a register, the block's own scan flop, so that it can join a chain
   * - TIELOx1, TIEHIx1
     - the island's tie-low holds every spare input; the tie-high is a spare
       constant

The islands stand on a grid of seven rows over the core. Even rows hold nine
islands from edge to edge and odd rows eight islands between them, at a pitch
of 26.0 x 22.5 um, and an island that falls on a macro or its halo moves to
the nearest pair of rows that takes it. The 60 islands hold 960 cells, 1.1% of
the placed cells. A hexagonal grid of this density reaches every point within
15 um of an island's centre; the macros displace some islands, and the cells
of a kind sit up to 2.5 um from that centre, so every row point lies within
18 um of a cell of each kind (scripts/check_spares.py). At 16 ps a 20 um wire
at SS, the distance costs a patch a few ps.

Inputs are tied to the island's tie-low cell and outputs are left open. The
gates and tie nets are dont_touch. The flops are not, because the tree
builder stops on a dont_touch register, so they are kept off the tree by
their tied clock pins instead. No spare is on a scan chain or a clock net.
The spares are created in a scripted step after global placement
(flow/spares.tcl) and legalized with the rest of the cells. They add
109 um2 to the cell area. After detailed placement the cells and macros take
15,933 um2 of the 28,785 um2 core (55.4%), and 15,824 um2 (55.0%) without
the spares. In the routed layout every row point lies within 17.1 um of a
cell of each kind.

Metal-only ECOs
---------------

A logic fix after the base layers are fixed is mapped by hand onto the spare
cells nearest its cone, and only the nets that it changes are routed again,
globally in incremental mode and then in detail. No cell is added, removed or
moved, and the fill stays. Sign-off then judges the result with a frozen table
against the routed DEF before the change (base layers, pins, pin order,
outline and the clock tree unchanged, and no change on M8, M9, V7 and V8), and
with the new RTL's netlist as files.synth, so that equiv and rtl prove the
patch.

Release 1.3 added the ``no_attach`` bit this way, with 15 spares of one island
and its neighbours (flow/eco_attach.tcl, flow/eco_attach_nets.tcl and
eco/no_attach.patch, which run at commit d2ebbca). The layout is now built
from rtl/, which holds the bit, so the build no longer runs them.

Budgets
-------

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. The time
left inside is the period less the outside delay and the 30 ps setup
uncertainty, from which the flop setup and the 5% derate still come off.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - interface
     - outside
     - inside
     - consequence
   * - request, return
     - 500 ps
     - 470 ps
     - Port registers sit within 20 um of their pins. ``retN_ready`` reaches
       the return registers and every stall clone in this time.
   * - fill request, fill response
     - 400 ps
     - 570 ps
     - The fill response is registered at its pins.
   * - pass-through in, out
     - 550 ps
     - 420 ps
     - Stages sit within 25 um of their edges, with a full cycle across the
       bank row.
   * - reset, test (func)
     - 500 ps
     - 470 ps
     - ``rst_q1`` sits at the pin.
   * - all ports (shift)
     - 3.0 ns
     - 6.97 ns
     - no placement rule

Minimum delays are 0 on every port, so inputs whose register is later than the
mean arrival will need hold buffers at FF.

Timing
~~~~~~

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with extracted
parasitics, 5% early and late derates on cells and nets, and 30 ps setup and
8 ps hold uncertainty. The SRAMs have only a typical view, so they take a 10%
derate.

- Clock to ``rd_out`` is 218 ps, 240 ps derated. A read path has
  1,000 - 240 - 30 = 730 ps for wire and select up to the next register, less
  its setup.
- Setup and hold at the SRAM inputs are 50 ps, 55 ps derated. With the hold
  uncertainty, data must stay 63 ps after the SRAM clock at FF, so hold buffers
  are expected on the 440 SRAM input pins.
- The stall and the descriptor and weight broadcasts are closed without an
  added stage and without staggering the stall. Their worst slack and buffer
  tree depth are recorded from the first routed run onwards.

Power and cells
~~~~~~~~~~~~~~~

- Static IR drop is at most 2% per rail, at the typical corner (0.7 V):
  14 mV from the supply bumps to any cell or macro pin. The drops of the
  levels add, and the same block sits in all four clusters, so the limit is
  shared: the block takes at most 1.0% (7.0 mV) from its M9 pins to any pin
  inside, at sign-off's workload and corner, and the cluster grid and
  everything above it keep the other 1.0% (7.0 mV) from the bumps to the
  block's pins. The sign-off configuration judges the block's share as a
  goal on the drop figure.
- For IR analysis each bank draws 4 mW and each tag macro 1.5 mW, 22 mW or
  31 mA in all, on top of the macros' own power in the workload run, from
  which the cell power also comes. With the workload the tag macros draw
  4.3 mW and the banks 6.9 mW each (runs/ir_share.rst).
- SLVT cells are at most 28% of all cells (19,524 of 69,729). LVT is not
  restricted.
- Sign-off's size bar counts from 100,000 cells, twice the first estimate,
  because synthesis settings alone move the count by half. The measured
  69,729 cells lie within it without padding or cut function.

Figures from synthesis, placement and routing are recorded in the run table and
run records, and none are given here.

Status
------

The RTL is frozen at commit 2d1ffc3, with ``PendDepth`` = 4 and an outline of
210.384 x 140.400 um. The last changes before the freeze took ``retN_ready``
off the enables of the return clock gates, whose clocks arrive 170 to 180 ps
before the port budget's reference. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.

The RTL has changed twice after the freeze. Commit 2156c8f, in ``tmu_arb``
only, adds the ``no_attach`` defeature bit (see Arbitration, merge and
attach). Attaching is safe only while the 6-cycle RRB window keeps the
requester-table write ahead of RET's read of that id, as argued for mutant 94
in the verification note (Mutant survivors). No proof covers that argument, so
a production block carries a bit to switch attaching off (design review,
row A1). Commit 5f5fd33 keeps the phase running while a split quad waits in
the split sequencer (design review, row B1), and keeps the RTL's assertions
off after scan shift until a reset has completed (row B2), which changes no
netlist. The layout is built from rtl/ with both changes.
