# GELADA-TMU

GELADA-TMU is the texture unit front end of one GPU cluster. Four shader cores
send quads of texel-space coordinates on four valid/ready ports. The block
merges equal quads, reads the texels through an 8 KB two-way cache built from
eight SRAM macros, filters them bilinearly in RGBA8, and returns one 128-bit
result per quad. Misses go to the adjacent cluster L1 over a credit-based fill
link. A 288-bit bus of the neighbouring cluster crosses the block in two flop
stages. It is one flat hard block on ASAP7, closed at 1.0 GHz, with its own
static drop held to half the rail limit so that the cluster grid keeps the
other half.

![Release 1.3 layout: the bank row across the middle as two mirrored pairs, the tag macros along the top of the central column, signal wiring over the cells](runs/route_release_1_3.png)

**The block is not signed off.** Release 1.3 (commit d2ebbca) is the last
recorded release: SIGNOFF OPEN from `make signoff` in a clean clone and
SIGNOFF FAIL from the release run, both on the four audit-bound checks (sdc,
exceptions, clocks, constrained) alone, whose audit session needs about 7.3
hours a mode against its 60-minute time-out (tried again with sign-off 1.6d
on the release build: time-out again). Its DRC sweep by seed checks 329 of
the die's 330 windows with 0 violations; the last window, inside a data
macro, was drawn by no seed read. Release 1.2 (commit bbf6ee0) had the same
verdicts (runs/releases.rst).

Release 1.3 is recorded in runs/release_1_3.rst. The RTL changed once after
the freeze, at commit 2156c8f, in `tmu_arb` only: descriptor-write bit 44,
`no_attach`, switches attaching off (specification, Status; design review,
row A1). The change enters the layout as it would on a block whose base
layers are fixed. The base layout, built from the RTL as it was at release 1.2
(held by eco/no_attach.patch and eco/base_rtl.sha256), carries 60 islands of
spare cells, and a metal-only ECO maps the patch onto 15 of them. The base's
whole sign-off run gives SIGNOFF OPEN on the four audit-bound checks only. On
the ECO's layout, sign-off's frozen, equiv, slack and electrical checks pass
(0 cells added, removed, resized or moved; 37 nets routed again on M1 to M7;
M8 and M9 unchanged). `make signoff` at d2ebbca passed every step (SIGNOFF
OPEN on the four audit-bound checks only, frozen and the goals passing), and
the release run failed on those four checks alone. Later commits change
documents, run records, the layout picture, signoff/pending and the seed list
of `make drc-sweep` only.

## Targets and results

Figures come from `make signoff` in a clean clone at commit d2ebbca,
release 1.3 (runs/release_1_3.rst), on the no-attach ECO's layout,
unless a row says otherwise. Figures that rest on the SRAMs' typical-only
view, derated by 10% at SS and FF, are estimates: the SRAM path slacks, the
power and the IR drop, which add the macros' IR budgets to their workload
power.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit latency | at most 14 cycles | 13 cycles, with attaching on and off | sign-off (bench) |
| quads accepted, half repeats, all ports busy | at most 1.0 cycles per quad | 1.000 | sign-off (bench) |
| lookups on hits without bank conflicts | at most 2.0 cycles per lookup | 2.000 | sign-off (bench) |
| cells | 100,000 for sign-off's size bar (about 70,000 expected) | 69,573 after synthesis of the new RTL, 85,288 placed with buffers, taps, tree and 960 spares | sign-off |
| setup, func, 1.000 ns, OCV 5%, extracted | 0 ps | +3.6 ps at SS, +148.7 at TT, +227.6 at FF; TNS 0 (base before the ECO: +3.5, +147.7, +227.7) | sign-off |
| hold, func | 0 ps | +20.8 ps at SS, +16.1 at TT, +6.2 at FF; TNS 0 (base: +20.7, +15.0, +6.3) | sign-off |
| setup and hold, shift, 10 ns | 0 ps | setup +6,485.8 ps at SS and more at TT, FF; hold as in func | sign-off |
| static IR drop, workload at TT (estimate) | 2% per rail; the block's share at most 1.0% | 0.533% (3.73 mV) on the worse rail, from the M9 pins | sign-off (ir, goals) |
| power, workload at 1 GHz, TT (estimate) |  | 68.0 mW, 44.7 mW of it in the macros, 1.08 mW leakage | sign-off |
| SRAM paths (estimates) | 0 ps | setup at SS +27.3 ps into the tag address, +323.8 ps out of the bank data; hold at FF +21.4 ps in, +171.8 ps out | `make sram-margins` |
| hold buffers |  | 4,761 (848 scan links, 1,848 ports, 2,029 register paths, 36 SRAM inputs) | `make hold-classes` |
| flat timing of the final netlist against sign-off | within 10 ps setup, 2 ps hold | within 0.3 ps setup and 0.1 ps hold in every mode and corner, on the flow's own extraction | `make flat-timing` in make signoff |
| clock-pin slew | 60 ps | 59.2 ps at SS, 51.4 at TT, 48.8 at FF (tree buffers) | `make clock-report` |
| clock skew at registers, SS / TT / FF |  | 38.1 / 32.7 / 32.8 ps | `make clock-report` |
| port registers from their mean | 30 ps at every corner | at most 18.5 ps (SS) | `make clock-report` |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's markers in the windows drawn, and in 329 of the die's 330 windows over 25 seeds; LVS and routing checks pass; ASAP7 has no antenna rules | sign-off, `make drc-sweep` |
| outline | at most 29,540 um2, 1.5:1 east-west | 210.384 x 140.400 um (29,538 um2) | sign-off (goals) |
| starting utilization | 53% | 55.1% with the spares and 54.7% without after detailed placement (57.6% after routing) | flow, sign-off |
| SLVT share | at most 28% of cells | 0% | `make vt-share` |
| scan | 8 balanced chains | 8 chains: seven of 2,193 flops (chain 6 with the ECO's register) and one of 2,192, each flushed in simulation of the final netlist; the 59 idle spare flops on none | `make scan-sim` |
| spare cells | about 1% of cells, each kind within about 15 um | 960 in 60 islands (16 kinds), 1.13% of placed logic cells, every row point within 17.1 um of each kind | `make spares-check` |
| metal-only ECO | no cell added, removed or moved; supply layers held | 0 added, removed, resized or moved; 37 nets routed again on M1 to M7; M8, M9, V7, V8 unchanged; one sink added to the tree | sign-off (frozen) |
| stall and broadcast nets | met, no added stage | worst slack 151.1 ps (stall clones, depth 2), 113.3 ps (descriptor copies), 627.4 ps (weights); 110 nets, 0 late | `make stall-report` |
| equivalence | proved | base's placed and routed netlists equal to the base RTL, the ECO's routed netlist equal to rtl/ (equivalence step); sign-off's equiv proves all 17,543 registers, and its rtl check passes | make signoff |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, pin order | built from the ECO's layout, stamped with commit d2ebbca and the DEF's sha256; `make views-check` passes; the ECO's abstract equals the base's (working build) | `make views views-check`, `make views-lef-compare` |
| coverage, mutants | 90% lines and branches | 100% lines, 99.76% branches; 29 of 30 mutants, 16 of 20 in control; the five survivors are argued in doc/verification.rst | sign-off |

Cluster trial of the release 1.3 views (`make cluster-trial`, same build):
PASS, 2,272 nets routed with 0 violations, 38 of 38 supply pins joined, worst
boundary setup +432.7 ps (SS), hold +64.8 ps (FF), largest outside share
216.8 of 500 ps (runs/release_1_3.rst).

Release run on the same build: SIGNOFF FAIL, 26 passed, failed clocks, sdc,
constrained and exceptions only; runs/signoff.csv was recorded again on this
layout. DRC sweep by seed on the release 1.3 layout (`make drc-sweep`,
sign-off's drc on 25 seeds, each drawing a fifth of the windows): 329 of the
330 windows checked, every run with 0 violations; `x06y06`, wholly inside
bank 1, was drawn by none of 252 seeds read (runs/drc_sweep.rst).

## Status

The RTL was frozen at commit 2d1ffc3 (PendDepth 4) and changed once after,
at 2156c8f (no_attach, above). The testbench gained the run `no_attach`,
whose diff only adds; the earlier runs are unchanged. Release 1.3 also moves
the flow's final extraction to OpenRCX, one SPEF a corner, as sign-off
extracts (runs/flat_timing_extraction.rst), and gives the specification's
Regions the release outline's coordinates.

Release 1.3 in the working build (commit 82c9157 and later, which builds the
same base and ECO DEFs as the release commit d2ebbca):

| item | result |
| --- | --- |
| spare cells | 960 in 60 islands (16 kinds), 1.13% of the placed logic cells, every row point within 17.1 um of each kind (`make spares-check`, bar 18 um) |
| base layout | routed DEF sha256 9036119c..., rebuilt byte for byte in a clean clone; sign-off SIGNOFF OPEN on the four audit-bound checks only (25 passed, goals 5 of 5, record 16 of 16) |
| base timing (sign-off) | setup +3.5 / +147.7 / +227.7 ps at SS / TT / FF, hold +20.7 / +15.0 / +6.3 ps, TNS 0 |
| ECO | 15 spares, 37 nets routed again on M1 to M7, frozen passes; equiv proves all 17,543 registers; own routed equivalence EQUIVALENT |
| ECO timing (sign-off) | setup +3.6 / +148.7 / +227.6 ps, hold +20.8 / +16.1 / +6.2 ps, TNS 0 |
| no_attach at gate level | the no_attach, merges, latency and random runs pass on the ECO's routed netlist in the simulator |

Setup at SS (+14.5 ps in release 1.2) and hold at FF (+7.9 ps) are smaller.
The flow's old extraction read 9.6% more capacitance than sign-off's
(runs/flat_timing_extraction.rst), and the flow's timing ECO, which repairs
setup to a 5 ps margin, then left more at sign-off; on sign-off's extraction
it stops near that margin. Every slack stays positive with TNS 0, and no bar
changed.

Closed:
- specification, interface, integration notes and the review record (doc/);
- full RTL and a self-checking testbench whose runs pass in the simulator and
  in sign-off, with coverage and mutants in CI;
- synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO
  and GDS at full size, rebuilt by `make signoff` from a clean checkout;
- every sign-off check that can finish passes on the release layout, the
  block's drop goal (at most 1.0% a rail) among them, and its main figures
  match runs/signoff.csv;
- own checks on the final layout (floorplan, clocks, SLVT share, stall and
  broadcast nets, hold buffers, scan shift, SRAM margins, equivalence of the
  placed and routed netlists), the early sign-off run on
  the routed DEF, the hand-off views with their check, and the block's own
  cluster trial of the abstract. The trial stands in for the cluster owner,
  who accepts the abstract or not in the cluster floorplan.

Open, as listed in signoff/pending with reason and stand-in:

| row | reason |
| --- | --- |
| gelada_tmu:sdc, :exceptions, :clocks, :constrained | tool: the command's audit session traces each of 2,263 ports twice, one timer search a port, at 9 to 10 s an input, so a mode needs about 7.3 hours against its 60-minute time-out (runs/audit_third.rst). In func the cost lies in the timer's clock reconvergence pessimism removal (runs/search_cost.rst); in shift the same pace is not explained. Stand-ins: the early run on the routed DEF passes sdc, constrained and exceptions, and the clock report stands in for clocks |
| drc_sweep_windows | the DRC sweep by seed on the release 1.3 layout leaves one of the die's 330 windows unchecked (`x06y06`, wholly inside bank 1), because sign-off draws a window over the banks about 1.1% of the time a seed and none of 252 seeds read drew it; the other 15 bank windows were checked clean (runs/drc_sweep.rst) |

The flat timing's TT and FF hold gap of release 1.2 is closed: its cause was
the flow's extraction (runs/flat_timing_extraction.rst), and on release 1.3's
layout the check passes on the flow's own SPEFs. The history of releases 1.0
to 1.2 is in runs/releases.rst.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
`make ci` passed through `.ci/run` in a clean clone with an empty HOME on
commit 6d6d0a6 in 18 minutes 5 seconds, beside a `make signoff` run; later
commits change the README, run records, documents and tools/README.rst.
Besides the bench, it runs `no-attach-bad` (the no_attach run must fail on a
copy whose attach state is never set), the base's placement with
`spares-check` and `spares-check-bad`, and the equivalence of the base's
placed netlist with the base RTL.

`make signoff` rebuilds the base layout (with its spare cells) and the
no-attach ECO from a clean checkout, runs the own checks on the ECO's layout
(the equivalence of the base's placed and routed netlists with the base RTL,
and of the ECO's routed netlist with rtl/), the early sign-off run on the
routed DEF, the sign-off command, the flat timing with the SRAM margins, and
the views with their check. It takes about 100 minutes and up to 36 GB.
`make signoff-base` is sign-off's whole run on the base layout
(signoff/gelada_tmu_base.toml), outside make signoff. After it,
`make stall-record` writes runs/stall_broadcast.rst, `make views-lef-compare`
(with `views-lef-compare-bad`) compares the ECO's abstract with the base's,
`make cluster-trial` (with `make cluster-trial-bad`) tries the views in a
cluster outline, and `make ir-share` (with `make ir-share-bad`) gives the
drop layer by layer. The release run is
`signoff run signoff/gelada_tmu.toml --release --out build/signoff/release`.

The sign-off configuration is signoff/gelada_tmu.toml: the ECO's layout,
its frozen table against the base's routed DEF, and the drop goal, on the
block's settings in signoff/gelada_tmu_block.toml.
signoff/gelada_tmu_base.toml judges the base layout with the base RTL and its
bench list (design_base.json). CI uses signoff/gelada_tmu_ci.toml, the block's
settings without the drop goal, since its placed layout has no drop figure.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Verilator, Python 3 with pytest (and SciPy for
`make ir-share`), and the synthesis, layout, simulation and equivalence tools
listed in tools/README.rst, which also says which tool runs each step.

| folder | contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review, verification plan, protocol models |
| rtl/, tb/, model/, formal/ | SystemVerilog design and testbench, Python reference model, Murphi models |
| constraints/, flow/ | SDC by mode, flow settings, floorplan generator, layout and analysis scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the locked limits, open items |
| scripts/, tests/ | own checks, run records and their test inputs |
| runs/ | run table, run records, release history, layout pictures |
