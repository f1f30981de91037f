GELADA-TMU design review
========================

The plan was reviewed twice before design work, against the requirements and
the plan alone, by working concrete cases through it. Rows R1 to R10 come from
the first review and S1 to S4 from the second. Rows T1 to T4 were found while
the specification was written, by the same method. Rows P1 to P10 come from a
review of the release 1.2 power grid, against the requirements and the plan
alone. Row A1 is the finding behind the one RTL change after the freeze.
Rows U1 to U19 come from a review of the release 1.3 spare-cell and ECO
plans, against the requirements, the specification and the plan alone; the
sections that they cite are those of the specification at commit d2ebbca,
where that ECO is built. Rows B1 to B3 come from a review of release 1.3 at
its ports.
Each fix is stated in the specification. Severity is high where the
block hangs or returns wrong data, medium where a budget, the floorplan or a
stated figure fails, and low where a figure or a statement was only
imprecise. Every cover is marked planned until its run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A result for cores 0 and 1 is loaded while core 1 is not ready, and the
       stall freezes the return registers with the pipeline. The result is
       shown again after core 0 took it, or the next result overwrites it.
     - high
     - Port registers sit outside the stall, ``retN_valid`` is high only in
       the delivery cycle, and the return cause is computed a cycle ahead from
       ``retN_ready``.
     - +test=merges
   * - R2
     - Every pending entry waits on line C of set S. Lookup L hits both ways
       of S, misses line D and stalls on the full buffer. C may not replace a
       way that L has hit, so no entry completes and the stall never ends.
     - high
     - Capture is separate from install and never waits. An install that finds
       both ways protected during the stall drops the line after capture. A
       lookup requests lines only once it holds an entry.
     - protocol models, +test=pending
   * - R3
     - Lookup T reads set S, and during the following stall line A is
       installed into way 1 over line V. T then hits V and reads A's words, or
       misses A and requests it again, so A ends up in both ways.
     - high
     - Each install's set, way, tag and valid bit are forwarded to every tag
       read taken before the write and not yet compared.
     - protocol models, +test=misses
   * - R4
     - Beat 0 of line A is written into way 1 while V's tag is still valid,
       and the L1 pauses before beat 1. A hit on V reads A's words for rows 0
       and 1.
     - high
     - A line is installed only when both beats are in the fill buffer, in two
       consecutive bank cycles, and the first cycle clears the victim's valid
       bit.
     - +test=misses, with random gaps between beats and hits on the victim
   * - R5
     - With the buffer full, lookup M waits in TCMP for line A. A arrives and
       completes entry P. M takes P's entry, and M's capture of A overwrites
       P's words before P launches.
     - high
     - A complete entry moves into a launch register in the cycle of the swap,
       so a new lookup always writes into an empty entry.
     - protocol models, +test=pending
   * - R6
     - The L1 holds credits and owes responses when ``rst_n`` falls. Beats are
       lost during reset, credit pulses after it give the L1 more credits than
       slots, and an old response is installed as a new line.
     - high
     - The fill link is reset with the block. The L1 returns to 4 credits and
       drops its responses while ``rst_n`` is low, the block ignores
       ``fill_rsp_valid`` then, and pulses no credit after reset.
     - +test=reset
   * - R7
     - Cores 0 and 1 share a result. Core 0 is ready at even edges and core 1
       at odd edges, so they are never ready together, and the return stall
       holds all four cores forever.
     - high
     - Once ``retN_ready`` is high, it stays high until a result is delivered
       on port N.
     - assertion on the core models, +test=merges, +test=random
   * - R8
     - The second pass leaves FV a cycle after the first, and a first pass at a
       tile corner needs all four tags, so a hit takes 13 or 14 cycles, not 12.
       A register added later would break the limit of 14.
     - medium
     - A fixed schedule of 13 cycles with both passes after the second compare,
       SRAM addresses from the AG2 and TCMP registers, and no register added
       later.
     - +test=latency, at a tile corner and in a tile's middle
   * - R9
     - With the tags in the upper half of the central column, the crossbar and
       filter get 21 x 95 um for 784 flops and 4,352 product bits, 71% dense
       before timing repair and 85% after.
     - medium
     - The tag macros form one row at the top of the column with the compare
       above it, and the lerps use the factored form (see T1 for the column's
       width).
     - floorplan target check in CI, first placed run (runs/place_first.rst)
   * - R10
     - Over the macros only M6 runs east to west. About 421 usable tracks over
       a bank must carry the 288-bit pass-through, the crossbar feed and the
       bank addresses, 436 in all.
     - medium
     - The crossbar feed leaves the channels at the bottom, the addresses enter
       at the top, and M6 over the bank row carries only the pass-through, with
       a 5.4 um strap pitch that leaves 422 usable tracks.
     - first routed run (planned)
   * - S1
     - Complete entry A waits in the one launch register while hits fill FH.
       Lookup M1 takes the last entry, M2 misses and raises the stall, which
       freezes FH before A's second pass. A fill then completes entry E, which
       cannot move into the occupied launch register, and the stall never ends.
     - high
     - Two launch registers, one per slot parity, each travelling with its
       slot, so a waiting lookup can always move a complete entry into its own
       slot's register.
     - protocol models, +test=pending
   * - S2
     - A lookup stalled in TCMP without an entry keeps a stale miss after its
       line is installed, because forwarding reached only reads not yet
       compared. It then requests the line again and installs it in the
       second way.
     - high
     - Installs are also forwarded to the finished compare of a lookup that
       waits without an entry, and it searches the miss table and fill buffer
       again when it takes its entry.
     - protocol models, +test=misses
   * - S3
     - A write to descriptor 2 arrives on port 0 in cycle 0 and a quad using it
       on port 1 in cycle 1, while ARB is stalled and port 1 is next in
       round-robin order. The quad passes ARB first and uses the old fields.
     - high
     - Ingress entries carry descriptor-write sequence numbers, and ARB takes
       a head only in sequence order. Packets of one cycle are ordered by port
       number.
     - +test=descriptors
   * - S4
     - Lookups are accepted in cycles 0, 4 and 6, and an install starts in a
       free bank cycle. Its second cycle writes the tag SRAMs in a cycle in
       which a lookup reads them.
     - high
     - An install uses free bank cycles only if the tag SRAMs are also free in
       its second cycle, and otherwise takes both cycles by the stall.
     - protocol models, +test=misses
   * - T1
     - The four tag macros are 14.63 um wide each, a 68.5 um row with its two
       pin channels, more than twice the 32 um column. A 95 um column with the
       row on top also leaves about 20 um of the 126 um height for the north
       band's port registers and front end and the fill logic below it.
     - medium
     - The bank pairs move out to 10 um from the west and east edges, where
       the pass-through stages sit. The column widens to 75 um and holds the
       tag row at its top, with 75 x 34 um for the crossbar and filter below.
     - floorplan target check in CI, first placed run (runs/place_first.rst)
   * - T2
     - Lookup L hits lines 0 and 1 in cycle 6 and misses line 2 in cycle 7,
       with no pending entry free or complete. The stall can freeze only the
       edge that ends cycle 8, so L has left TCMP without an entry and its
       words are lost. A full miss table is found equally late.
     - high
     - The cause is predicted in the first compare cycle from registered
       compare results: no free or complete entry, or too few free miss-table
       rows, while some used line is not a known hit. The lookup waits in its
       second compare cycle, and a hit then loses one or two cycles. The miss
       table is covered by the same early cause.
     - protocol models; +test=pending (hits with a full miss table, bounded at
       16 cycles)
   * - T3
     - Lookup A has a bank conflict at bank 2 in pass 0, and in the same cycle
       line C can be installed only by the stall. Both need the stalled bank
       cycle, and if C replaces the way that A hit, A's second read returns
       C's words.
     - high
     - The bank sequencer serves the conflict read first, an install starts
       only after the lookup in BANK has done all its reads, and a way counts
       as hit until the lookup's last bank read.
     - protocol models, +test=addressing and +test=misses
   * - T4
     - ``phase_q`` toggles in every unstalled cycle and ARB issues only with
       ``phase_q`` = 1. A quad accepted at an idle block in a cycle with
       ``phase_q`` = 1 finds phase 0 at ARB, issues in cycle 2 and returns in
       cycle 14, so half of the uncontended hits miss the stated 13 cycles.
     - medium
     - ``phase_q`` is held at 1 while ARB to FH hold no lookup or launch and no
       complete entry waits.
     - +test=latency, with quads offered in both phases
   * - P1
     - The plan counted tracks over the tag row at the minimum spacing, but
       the kit requires 0.072 um beside a strap. It also named two M7 pairs
       over each tag macro, where a 1.155 um offset on a 5.4 um pitch builds
       three.
     - medium
     - The counts are restated at 0.072 um: over a tag macro 47% of M5, 45% of
       M6 and 71% of M7 stay free. The plan names three M7 pairs.
     - floorplan DEF of the grid, runs/ir_share.rst
   * - P2
     - At the same spacing the core's M6 pairs leave 553 rows of the bank row,
       not 563, and the tag grid takes the count to 514. The pass-through's
       spare is 97 tracks (25%), not 106.
     - medium
     - The pass-through budget is restated, and the floorplan check counts
       at 0.072 um (514 rows, at least 420 needed).
     - ``make place`` (floorplan check)
   * - P3
     - The core's straps stop at each tag macro's 1.08 um halo, so in the 4 um
       pin channel of a tag pair stubs of core M5, M6 and M7 remain in the
       1.84 um between the halos, over the tag pins' escape.
     - medium
     - None in the grid. Pin access is judged by the router: global routing
       without overflow and detailed routing without violations.
     - layout of this release (global and detailed routing, sign-off routing
       and DRC)
   * - P4
     - On a 0.096 um M4 rail the M5_M4 rule may fit one bar cut, not two, and
       a 0.216 um M5 strap may take three V5 cuts, not four, so the drop
       estimate could rest on vias that are not built.
     - medium
     - Checked in the grid's DEF: the V4 arrays are two bar cuts, each the
       strap's width, and the V5 arrays have four cuts. The estimate solves
       the built grid.
     - floorplan DEF of the grid, runs/ir_share.rst
   * - P5
     - M8 straps 1.6 um wide with 1.1 um gaps meet the 1.0 um wide-metal
       spacing with 0.1 um to spare. The V8 arrays use a 0.114 um cut pitch,
       wider than the rule's 0.097 um.
     - low
     - Kept: both are legal, and V8 takes about 0.1 mV of the worst path.
     - sign-off routing and DRC
   * - P6
     - If the strap offsets are taken to the strap's centre, not its edge,
       the central M5 and M7 pairs are not astride the tag macro's centre.
     - low
     - Checked in the DEF: the central VDD M5 strap covers the centre (97.273
       to 97.489 um for a centre at 97.333 um), the VSS strap lies 0.16 um
       from it, and the middle M7 pair stands at 96.573 and 97.533 um.
     - floorplan DEF of the grid
   * - P7
     - The VDD and VSS pins are 1.6 um apart, so the 1 um open columns on
       their inner sides overlap, and the pins stop 1.07 um short of the north
       and south edges. This is unchanged since release 1.0.
     - medium
     - The integration notes give 1 um on the outer side of each pin and at
       most 0.6 um toward the other net's pin, and pins over the core's height.
     - cluster trial on the release 1.2 views (runs/cluster_trial.rst)
   * - P8
     - Denser straps over the tag row can move vertical traffic between the
       north band and the central column, the tag read data and pass-through
       bits at the tag row's height onto detours, and a tag SRAM clock branch
       that detours can lose hold at its inputs.
     - medium
     - None ahead of routing. Setup and hold are judged on the routed layout
       at SS, TT and FF, and the stall and broadcast record is renewed.
     - ``make signoff`` at bbf6ee0 (sign-off slack at SS, TT and FF),
       runs/stall_broadcast.rst
   * - P9
     - Read as 1.5 mW a tag macro, the drop estimate's 6.2 mA a tag macro is
       three times the plan's figure, and the estimate gives no figure for
       the cells.
     - low
     - Sign-off adds the budget to each macro's workload power (4.3 mW a tag
       macro), and the plan now says so. The estimate and sign-off report the
       worst cell and each macro.
     - runs/ir_share.rst; sign-off ir and goals at bbf6ee0
   * - P10
     - The region coordinates are those of the first outline of 190 x 126 um.
     - low
     - The Regions table gives the release layout's coordinates and each
       macro's place by instance (release 1.3). The floorplan script still
       places each macro by query from the rules.
     - floorplan check
   * - A1
     - A quad attaches to an open RRB entry and ARB writes the requester table
       from its output register. This is safe only while the 6-cycle window
       keeps that write at least 4 cycles ahead of RET's read of the id, which
       the late repeats of the merges run argue for mutant 94 but no proof
       covers. A cluster case that the bench missed would return a result to a
       port that did not ask for it, and the block had no way to stop
       attaching.
     - high
     - Descriptor-write bit 44, ``no_attach``, switches attaching off for the
       whole block (interface specification, Descriptor fields; register
       ``no_attach_q`` in ``tmu_arb``). The RTL change is commit 2156c8f.
     - bench run no_attach on the RTL and on the netlists, make no-attach-bad
   * - U1
     - The patch gates only the inputs of the four drivers of the RRB key clock-gate enables (specification, No-attach ECO, Patch). If the entry's valid bit, age or lookup id loads from another gate of alloc and the pointer decode, a lookup made while ``no_attach_q`` is 1 opens its entry with the key left there by an older quad C. A later repeat of C then attaches to that entry's id and takes another lookup's result, or waits for an id that is never delivered again.
     - high
     - The patch gates rrb_new of each entry at its loads (the key clock gate, valid, age and mask). A first patch that gated the pointer decode inputs of the four open gates also held the pointer, which rrb_new feeds in the netlist, and sign-off's equiv found rrb_ptr_q[1] differing; the pointer's loads now stay on rrb_new.
     - sign-off equiv and rtl, own routed equivalence, gate-level bench runs on the ECO netlist
   * - U2
     - The spares are RVT x1, and the kit's RVT SS Liberty gives about 35 to 50 ps a stage for NAND2x1, OAI21x1 and NOR2x1 at 40 ps slew and 4 fF. The bit thus reaches the new flop about 85 ps after the D pin of ``u_arb.out_key_q[140]``, and ``load_n`` about 120 ps after its tap, before wire and the SDFHx1 setup of up to about 35 ps, while the block's worst setup slack at SS is +14.5 ps. Both nets lie on ARB's one-cycle arbitrate and merge loop, and their new loads also slow the existing endpoints. The island is chosen as the one nearest the RRB open gates, whose decode and QN inputs are early, and not nearest the drivers of the two late nets.
     - high
     - The island is the one nearest the centre of the RRB open gates, the next-state gate of applied_q[0] and the drivers of bit and load_n, and the bit passes one AO22. A first mapping with two gates on the bit missed setup by 5.0 ps at SS. rrb_new arrives late, so each entry's gate is a NAND2 and an INVx4 of the island nearest its open gate.
     - sign-off timing on the ECO layout
   * - U3
     - The new flop takes the clock leaf of its chain neighbour (specification, No-attach ECO, Patch), but many registers sit behind a ``tmu_icg`` gate, one per stage group and region (specification, Clocking and modes). If that gate is closed at the edge at which a write passes ARB, ``no_attach_q`` misses the load and attaching stays on. On the gate of an RRB key group it is closed exactly while the bit is set, so the clearing write is lost and attaching stays off until reset.
     - medium
     - The register takes the clock leaf of applied_q[0], a free-running register of the same loop, and the script stops if that leaf reaches the clock port through anything but buffers and inverters.
     - ECO script log, equivalence of the ECO netlist
   * - U4
     - The new links are the neighbour's QN into the spare's SI, the spare's QN into the old successor's SI, and the QN of ``u_reset.rst_q2[0]`` through one NOR2 into the spare's D, the shortest new path. The spare's clock can arrive later than the neighbour's by its leaf extension, which the first link loses against the 8 ps hold uncertainty at FF, and a successor on another leaf voids the argument that scan links need no hold buffer (specification, Clock, power and scan). The added sink also delays every register on its leaf, which worsens hold into them, including input port paths with a minimum delay of 0.
     - medium
     - Hold is read on the new scan links and on the reset tap after the ECO, and spare buffers of the island are used if one misses.
     - sign-off timing, hold in func and shift at SS, TT and FF, own flat timing (planned)
   * - U5
     - Each chain takes one of eight strips about 26 um wide, and 17,542 flops give six chains of 2,193 and two of 2,192. If neither short chain's strip holds the chosen island, the nearest flop of a short chain lies a strip or more away, and stretching its leaf net that far raises the clock slew at the leaf's pins (sign-off's limit is 60 ps at TT on ASAP7) and delays all its registers. If the leaf also clocks ingress or return port registers of the north band, the 30 ps port balance and the mean that the port budgets count from move too.
     - medium
     - The clock no longer follows the chain neighbour (U3), so the chain only sets the scan link, which may cross leaves and is checked for hold (U4).
     - clock report and shift hold on the ECO layout (planned)
   * - U6
     - The patch finds its taps by RTL register names, and the base netlist may not hold them in that form. ``applied_q[0]`` is a counter bit with a reset, which synthesis can build as an XOR with the enable so that no inverse load net exists, and ``out_key_q[140]`` carries a write's u bit 44 on its D net only if that register loads on writes. The net called ``reset_n`` is the QN of ``rst_q2[0]``, high during reset only if the flop holds ``rst_q2`` true, which the NOR2 depends on, and clone 0 may belong to a region far from ARB.
     - medium
     - The script finds each tap by structure and stops on any mismatch: an AO33 at applied_q[0], exactly one candidate for load_n, one net common to the four open gates, decode nets that meet each gate once. The reset tap is the QN of rst_q2[0], whose polarity the equivalence proves.
     - ECO script log, equivalence of the ECO netlist
   * - U7
     - The base RTL is rtl/ with the no-attach patch taken back out (specification, No-attach ECO, Base), so a later edit to ``tmu_arb`` outside the patch's lines, or to any other RTL file, enters the base or makes the reverse patch fail or apply with fuzz. The base layout also follows the flow, and this release changes the flow's extraction for the flat timing hold miss (change request, Also in this release), which moves the base's repair. A base recorded before that fix, or built with another tool version or thread count, gives a routed DEF other than the one whose sha256 is recorded, and the frozen check then compares with a base that was never recorded.
     - medium
     - make checks the base RTL copy against the sha256 of each file at release 1.2 (eco/base_rtl.sha256), and the base netlist is compared with release 1.2's byte for byte. The base is recorded after the extraction fix, with its DEF's sha256.
     - make signoff from a clean clone (planned)
   * - U8
     - The specification states the frozen table only in words (No-attach ECO, Routing and checks). Sign-off's keep names are base_layers, pins, pin_order, outline and clock_tree, its except takes names as the failure prints them, a name that matches nothing fails, and a wildcard such as spare* would also hide a moved spare from base_layers. The start must be the DEF written from the very database that the ECO reads, after the base's timing ECO and fill, or base_layers counts the timing ECO's buffers and the fill as changes. With layers set to M8, M9, V7 and V8, which carry no signals, that part cannot fail on the patch.
     - medium
     - The configuration carries the [frozen] table with the one added sink under except, as the failure names it.
     - frozen in make signoff (planned)
   * - U9
     - The chain that takes the flop goes from 2,192 to 2,193 flops, an even length to an odd one, so with QN-only scan flops it now passes its data inverted (interface specification, Test ports) where the base's did not. A flush that takes chain order and polarity from the base's stitch, and not from the ECO netlist, fails or checks the wrong chain. The specification's figure of 17,542 flops becomes 17,543, with seven chains of 2,193.
     - medium
     - The flush derives order and polarity from the ECO's routed netlist, and the specification gives 17,543 flops after the ECO.
     - own scan simulation on the ECO layout (planned)
   * - U10
     - Spares are created after global placement (specification, Spare cells), the point at which the closing notes' scan script stitches by location (closing notes, Scan), and chains are reordered leaf by leaf after the tree. If either script takes every SDFHx1, the 60 spare flops join the chains and the tree, and the base loses release 1.2's chain lengths and sink count.
     - medium
     - Spares are created after the stitch, and the stitch, reorder, floorplan check and flush leave out a spare flop whose scan input is on its island's tie net.
     - own checks on the base layout
   * - U11
     - The used SDFHx1 keeps its spare name, since a rename would show in base_layers as one cell removed and one added, so equiv and rtl must pair it with ``no_attach_q`` by function. The other 59 spare flops, with clock and D on a tie, have no counterpart in files.synth, and in equiv any point left undecided fails. The specification's Routing and checks also omits the own equivalence of the routed netlist that the change request asks for.
     - medium
     - None beyond the runs: the base's sign-off run shows whether idle spares stay out of the proofs.
     - sign-off equiv and rtl on the base and on the ECO layout
   * - U12
     - The change request asks for a whole sign-off run on the base, open on the four audit-bound rows only, but the specification gives it no configuration. With the release configuration, rtl fails because the layout is older than the RTL (sign-off help, equiv and rtl), and bench, gatesim and coverage fail on the new ``no_attach`` cases that the base lacks.
     - medium
     - A base configuration names the base RTL copy, the base netlist and the bench runs without no_attach (signoff/gelada_tmu_base.toml).
     - the base's sign-off run
   * - U13
     - The ECO routes the changed nets by incremental global and detailed routing (specification, No-attach ECO, Routing and checks), and the closing notes (ECOs) say this router also moves neighbours and the clock trunks. The change request asks that every other wire be held where the tools allow it, and the closing notes give a way that did so (held nets made special in a session from the DEF, the changed nets routed and spliced back). Moved clock trunks also shift latency and skew across the block.
     - medium
     - None in this release: the changed nets are routed incrementally, and the frozen check's nets_rerouted and the changed layers are recorded.
     - frozen figures in runs/release_1_3.rst (planned)
   * - U14
     - The patch takes a second AND2x2 from the next island, at least 26 um away, because each island holds one. The island's AO22x1 with its B pair left on the tie-low already is an AND2, so the patch fits one island. Its outputs drive clock-gate enables, which are timed against a gate clock that arrives early (specification, Clocking and modes).
     - low
     - The patch takes 15 spares from five islands: the register's logic from one island and a NAND2 with an INVx4 per entry from the island nearest that entry's open gate.
     - ECO script log
   * - U15
     - The 18 um reach adds 2.5 um to the 15 um of an undisturbed hexagonal grid, but islands displaced by macros and halos can lie further, and the change request asks for about 15 um with the largest distance measured. The claim that the distance costs a patch a few ps counts only wire, while a patch net runs from its source to the island and back to its load, and each RVT x1 stage costs about 35 to 50 ps at SS.
     - low
     - The specification gives the measured reach for each kind from the own check.
     - own spare check
   * - U16
     - The used gates and the tie net are dont_touch in the base. The ECO has to clear that before it rewires their pins, and once cleared, or on the used flop that never had it, a repair step in the ECO's flow variant may resize or buffer them, which fails base_layers.
     - low
     - dont_touch is cleared only on the cells and nets edited and set again after, and the ECO variant runs no repair.
     - frozen figures cells_resized and cells_added (planned)
   * - U17
     - One TIELOx1 holds every spare input of its island, 30 pins in all (two on each of six two-input gates, three on each of AOI21 and OAI21, four on AO22, one on each of four inverters and buffers, four on the SDFHx1). The kit's Liberty sets no limit on TIELOx1, but sign-off's electrical item reads the SDC's max_fanout where one is set.
     - low
     - None: neither the SDC nor the kit's Liberty sets a fanout limit on the tie cells.
     - sign-off electrical on the base layout
   * - U18
     - The ECO's GDS is streamed in a flow variant of its own (specification, No-attach ECO, Routing and checks). If its DEF comes from a scratch session in another folder, as the held-wire method of U13 does, the closing notes (ECOs) say the GDS loses its signal vias with warnings only.
     - low
     - The GDS is streamed by the flow variant's own stage from its results folder.
     - sign-off drc and lvs on the ECO layout in make signoff at d2ebbca (pass), and the DRC sweep by seed on it
   * - U19
     - The specification's Status still reads "at commit COMMIT", its Spare cells part gives no starting utilization with and without the spares that the change request asks for, and its Regions still give the first outline's coordinates, so the islands' places beside ARB and the tag row cannot be read from it.
     - low
     - Commit, utilizations and the release outline's regions go into the specification.
     - reading at the release commit
   * - B1
     - A split quad reaches an otherwise idle block (one quad on port 0 of a
       32 x 32 texture, U = {394, 2442, 4490, 6538}, V = 394, nothing after
       it). At the AG2 edge that finds the split, AG1 and AG2 fall empty while
       the split sequencer holds the quad, so ``pipe_empty`` is 1 and the
       phase rests at 1. The sequencer counts the four sub-lookups off, AG2
       never loads one, and the quad is never answered. After 16 such quads
       no lookup id is left.
     - high
     - ``ag_busy`` includes ``split_q``, so the phase runs while the sequencer
       holds a quad (specification, Slots and phase). The other terms of
       ``pipe_empty`` were read for state held only in a sequencer, and none
       was found.
     - +test=addressing (52 split quads, each on an idle block), make
       split-idle-bad
   * - B2
     - Random traffic, then scan shift (``scan_en`` = ``test_mode`` = 1) with
       ``rst_n`` high. Every clock gate opens and every register loads its
       chain neighbour, and the RTL's assertions (``tmu_tag`` compare valid
       bits, ``tmu_arb`` one-hot write heads) fire within two cycles, which
       stops any simulation of the RTL in test mode.
     - low
     - The assertions stay off from a cycle with ``test_mode`` high until a
       reset has completed. The flag that remembers the shift feeds the
       assertions alone and is not in the netlist.
     - +test=reset (four shifts in mid-traffic, then a reset and checked
       traffic), make shift-checks-bad
   * - B3
     - The hand-off SPEF, both Liberty models, both SDC views and the stall
       report read the flow's stock extraction, which reads 9.6% more
       capacitance than the per-corner extraction behind the final report and
       sign-off, so the delivered views and the recorded stall slacks were not
       those of the signed figures.
     - medium
     - The views and the stall report read the per-corner SPEFs, each Liberty
       model its own corner's, and a SPEF view is delivered for each corner
       (integration notes, Hand-off views).
     - make views-check (views-check-bad on a manifest without the FF SPEF),
       make stall-report in make signoff
