GELADA-TMU interface
====================

GELADA-TMU takes quads of texel-space coordinates from four shader cores and
returns one bilinear RGBA8 result per quad. Texel lines come from the adjacent
cluster L1 over the fill link. A 288-bit bus of the neighbouring cluster crosses
the block. There is one clock, ``clk``, and every port is sampled or driven on
its rising edge. This note gives everything that is seen at the ports, with the
outcome wherever two requests meet on one address or resource. The numbers
that verification needs are given here once.

Ports
-----

N is 0 to 3. Every output is driven directly from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low (see Reset)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - holds every clock gate open, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan chain inputs, one per chain
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan chain outputs; 0 in functional mode before scan insertion
   * - ``reqN_valid``
     - in
     - 1
     - core N offers a packet
   * - ``reqN_ready``
     - out
     - 1
     - the block accepts a packet from core N in this cycle
   * - ``reqN_hdr``
     - in
     - 1
     - 1 for a descriptor write, 0 for a quad
   * - ``reqN_desc[2:0]``
     - in
     - 3
     - descriptor index
   * - ``reqN_tag[7:0]``
     - in
     - 8
     - return tag of a quad, ignored for a descriptor write
   * - ``reqN_u[95:0]``
     - in
     - 96
     - u of pixel p in bits [24p+23:24p], signed 16.8; descriptor fields on a write
   * - ``reqN_v[95:0]``
     - in
     - 96
     - v of pixel p in bits [24p+23:24p], signed 16.8; ignored on a write
   * - ``retN_valid``
     - out
     - 1
     - a result is delivered to core N in this cycle
   * - ``retN_ready``
     - in
     - 1
     - early ready: core N will take a result in the next cycle
   * - ``retN_tag[7:0]``
     - out
     - 8
     - tag of the quad that the result answers
   * - ``retN_data[127:0]``
     - out
     - 128
     - pixel p in bits [32p+31:32p], R in the low byte, then G, B, A
   * - ``fill_req_valid``
     - out
     - 1
     - a line request is offered
   * - ``fill_req_ready``
     - in
     - 1
     - the L1 takes the request in this cycle
   * - ``fill_req_addr[39:0]``
     - out
     - 40
     - byte address of the line, bits [5:0] are 0
   * - ``fill_rsp_valid``
     - in
     - 1
     - a response beat is delivered in this cycle
   * - ``fill_rsp_data[255:0]``
     - in
     - 256
     - 32 bytes of the line, byte k in bits [8k+7:8k]
   * - ``fill_rsp_credit``
     - out
     - 1
     - pulse: one beat slot of the fill buffer has been freed
   * - ``pt_in[287:0]``
     - in
     - 288
     - pass-through input from the west neighbour
   * - ``pt_out[287:0]``
     - out
     - 288
     - pass-through output to the east neighbour

Request packets
---------------

A packet moves from core N when ``reqN_valid`` and ``reqN_ready`` are both high
at a rising edge. ``reqN_ready`` comes from a flip-flop, so it does not depend on
``reqN_valid`` in the same cycle. The core may drop or change an offered packet
at any time before it is taken.

A quad (``reqN_hdr`` = 0) asks for the filtered colour of four pixels, all
sampled through descriptor ``reqN_desc``. It is answered by exactly one result on
port N, carrying ``reqN_tag``. The block treats the tag as opaque. A core that
reuses a tag while an earlier quad with that tag is still outstanding on its port
cannot tell the two results apart.

A descriptor write (``reqN_hdr`` = 1) replaces descriptor ``reqN_desc`` with the
fields below and returns nothing. Bits of ``reqN_u`` not listed, all of
``reqN_v`` and ``reqN_tag`` are ignored.

.. list-table:: Descriptor fields, carried in ``reqN_u``
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - [33:0]
     - ``base``
     - line address of texel (0, 0): byte address bits [39:6]
   * - [37:34]
     - ``log2_width``
     - width W = 2^log2_width texels; values above 12 are taken as 12
   * - [41:38]
     - ``log2_height``
     - height H = 2^log2_height texels; values above 12 are taken as 12
   * - [42]
     - ``clamp_u``
     - 0 repeat, 1 clamp-to-edge, in x
   * - [43]
     - ``clamp_v``
     - 0 repeat, 1 clamp-to-edge, in y
   * - [44]
     - ``no_attach``
     - 1 stops attaching, 0 allows it; for the whole block, not for the
       descriptor written (see below)

After reset every descriptor is zero: base 0, a 1 x 1 texture, repeat in both
directions.

``no_attach`` is a defeature bit. Every descriptor write sets the block's
attach state from its bit 44, whichever descriptor it writes, and the last
write to pass arbitration wins. With ``no_attach`` = 1 no recent-request entry
opens from the next packet that passes arbitration on, so a quad equal to one
still in flight takes a lookup of its own instead of attaching to it. A write
with ``no_attach`` = 0 allows attaching again. After reset attaching is
allowed. Merging of equal heads in one cycle is the same either way. Results
are the same either way; only their timing and the number of lookups change.
The hit latency is 13 cycles either way, and the throughput figures of this
specification are for attaching allowed.

Texture layout
--------------

A texture is a row-major array of tiles of 4 x 4 RGBA8 texels, one 64-byte line
per tile, starting at line ``base``. Its width in tiles is
TW = 2^max(0, log2_width - 2). Texel (x, y), with 0 <= x < W and 0 <= y < H,
lies in line

    L = (base + (y >> 2) * TW + (x >> 2)) mod 2^34

at byte 16 * (y mod 4) + 4 * (x mod 4) of the line, with R at the lowest byte.
A texture narrower than 4 texels still takes one line per tile row, and only
its first W texels of each row of the tile are read.

Sampling
--------

Coordinates are signed 16.8 fixed point in texel units, as raw 24-bit two's
complement integers U and V. For each pixel the block computes

    x0 = (U - 128) >> 8  (arithmetic shift),  wx = (U - 128) mod 256,  x1 = x0 + 1

and likewise y0, y1 and wy from V. The subtraction is done without overflow, so
x0 runs from -32769 to 32767. Each of x0 and x1 is then mapped into the texture
on its own:

- repeat: x mod W, the low log2_width bits of the two's complement value;
- clamp-to-edge: x below 0 becomes 0, x above W - 1 becomes W - 1.

y0 and y1 follow the same rules with H and ``clamp_v``. For each 8-bit channel,
with texels t00 = (x0, y0), t10 = (x1, y0), t01 = (x0, y1) and t11 = (x1, y1):

    h0 = t00 * (256 - wx) + t10 * wx
    h1 = t01 * (256 - wx) + t11 * wx
    c  = (h0 * (256 - wy) + h1 * wy + 32768) >> 16

h0 and h1 are exact 16-bit values and c is 8 bits. The result is bit-exact to
this arithmetic for every input.

Order of requests
-----------------

Packets are taken in arrival order. Packets that arrive in the same cycle are
ordered by port number, port 0 first. A quad is sampled with the descriptor
state left by every write that arrived before it, and with none that arrived
after it, whatever ports they came on. The rules below follow from this and from
the cache being invisible except in timing.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two or more heads with equal coordinates and descriptor index in one
       cycle
     - they share one lookup when one of them leads a new lookup; each gets its
       own result on its own port, all in the same cycle
   * - a quad equal to one still in flight
     - it attaches to the earlier lookup, unless its port already waits for
       that lookup, the earlier lookup is no longer open to attaching (see
       Performance) or the last descriptor write set ``no_attach``, in which
       case it takes a lookup of its own; either way its result is the one
       computed from its own arrival
   * - a descriptor write between two quads
     - the earlier quad uses the old fields and the later one the new fields,
       also when the later one repeats an earlier quad that is still in flight
   * - a write to a descriptor that quads in flight or waiting on misses use
     - those quads keep the fields that they arrived under
   * - two writes to one descriptor
     - the later arrival wins
   * - two quads that need the same line, one of them missing
     - the line is requested once; both results are correct
   * - a miss on a line already requested and not yet delivered, or delivered
       and still in the fill buffer
     - no second request for that line is made
   * - a line installed into a set that lookups are reading
     - every lookup returns the texels of the lines it addresses; the line is
       never held in both ways
   * - results for quads of one port
     - they may return in any order
   * - one lookup answering several ports
     - every requester gets the result in one and the same cycle

Results on one port are unordered because a quad that misses waits in the
pending buffer while later hits pass it.

Return protocol
---------------

``retN_ready`` is an early ready. When it is high at a rising edge, core N must
take a result in the next cycle if ``retN_valid`` is high then. ``retN_valid`` is
high only in a cycle that follows an edge at which ``retN_ready`` was high, and
only for one cycle per result. Once ``retN_ready`` is high, the core must keep it
high until a result is delivered on port N, that is until a cycle with
``retN_valid`` high has ended. It may then drop it. A result that several ports
wait for is delivered to all of them in one and the same cycle, which follows an
edge at which all of their readies were high. Until then it waits, and the
block stops taking new lookups once its pipeline is full. ``retN_tag`` and
``retN_data`` are meaningful only while ``retN_valid`` is high.

Fill protocol
-------------

A line request moves when ``fill_req_valid`` and ``fill_req_ready`` are both high
at a rising edge. ``fill_req_valid`` and ``fill_req_addr`` come from flip-flops,
and an offered request is held until it is taken. No line is requested again
while an earlier request for it is outstanding or its response is still in the
fill buffer. At most 8 requests are taken and not yet answered at any time.

The L1 returns lines in request order. Each line comes as two beats, beat 0
(bytes 0 to 31) and then beat 1 (bytes 32 to 63), each in one cycle with
``fill_rsp_valid`` high. Beat 0 may come as early as the cycle whose edge takes
its request. Beats may be separated by idle cycles, also between the two beats
of one line. The fill buffer holds 4 beats. The L1 starts with 4 credits,
spends one for each beat, and regains one for each cycle in which
``fill_rsp_credit`` is high. A credit may be spent in the cycle of the pulse
that returns it. The L1 sends a beat only while it holds a credit. The
block never pulses more credits than it has taken beats since reset.

Reset
-----

``rst_n`` is sampled at every rising edge. Its minimum length is 4 cycles, that
is 4 consecutive edges at which it is low. Cycle c is the clock period that ends
with edge c, so a transfer in cycle c happens at edge c. Let edge k be the first
edge with ``rst_n`` low and edge m the first edge after it with ``rst_n`` high.

- From cycle k + 2 until cycle m + 1, ``reqN_ready``, ``retN_valid``,
  ``fill_req_valid`` and ``fill_rsp_credit`` are low and ``fill_rsp_valid`` is
  ignored.
- Every quad accepted before cycle k + 2 whose result has not been delivered by
  the end of cycle k + 1 is dropped and is never answered, and so is every line
  request and response in flight. A descriptor write accepted before cycle k + 2
  is lost with the table. Every descriptor returns to
  zero, and the cache is emptied.
- ``reqN_ready`` may be high again from cycle m + 3, and a packet can then be
  taken in that same cycle.
- The fill link is reset with the block. While ``rst_n`` is low the L1 returns
  its credit count to 4, ignores ``fill_req_valid`` and ``fill_rsp_credit``, and
  drops every outstanding response, so the first response after reset answers
  the first request after reset.
- The pass-through has no reset and keeps its latency through a reset.

Pass-through
------------

``pt_out`` in cycle t equals ``pt_in`` in cycle t - 2, in every cycle of
functional mode, through reset and stalls. Nothing else in the block reads or
changes it.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - value
     - limit
   * - hit latency, from the accepting cycle (0) to the cycle with
       ``retN_valid`` high, without contention (the block otherwise idle, the
       lines resident, ``retN_ready`` high, no split and no bank conflict)
     - 13 cycles
     - 14 cycles
   * - quads accepted, quads offered on every port in every cycle with half of
       them repeats of quads in flight
     - 1 per cycle
     - 1 per cycle
   * - lookups, sustained hits without bank conflicts
     - 1 every 2 cycles
     - 1 every 2 cycles

A quad becomes a lookup unless it shares or attaches to another. A repeat on
another port attaches while its original is among the 4 most recent lookups,
was created at most 6 unstalled cycles before it and no descriptor write has
passed arbitration since. A quad whose texels span more than two tile columns
or more than two tile rows is split into four single-pixel lookups, and only
one split quad is in flight at a time. Two pixels of one pass (pixels 0 and 1,
or 2 and 3) that need different words of one bank cost one extra cycle, and
each such pass adds that cycle to the hit latency too (14 and 15 cycles with
one and two such passes).

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift
``scan_en`` and ``test_mode`` are 1, ``clk`` runs at 100 MHz, and each of the 8
chains shifts from ``scan_in[i]`` to ``scan_out[i]``. Chains are of equal length
within one flip-flop. The kit's scan flip-flops have only an inverting output,
so a chain passes its data inverted when its length is odd. The state is
undefined after scan shift until the next reset.
