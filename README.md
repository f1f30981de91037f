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

![Release 1.4 layout: the bank row across the middle as two mirrored pairs, the tag macros along the top of the central column, signal wiring over the cells](runs/route_release_1_4.png)

**The block is not signed off.** Release 1.4 (commit 0323c04) is the last
recorded release: `make signoff` in a clean clone gave SIGNOFF OPEN and the
release run on the same build SIGNOFF FAIL, both on the four audit-bound
checks (sdc, exceptions, clocks, constrained) alone, whose audit session
needs about 7.3 hours a mode against its 60-minute time-out (it stopped
after 506 of the 2,263 ports in func and 882 in shift in make signoff, and
after 862 and 973 in the release run). Every other sign-off check and every
own check of `make signoff` passed. The DRC sweep by seed on the new layout
checks 327 of the die's 330 windows with 0 violations; two windows inside
bank 1 and one on the north edge were drawn by none of its 25 seeds.

Release 1.4 mends two faults of release 1.3 in the RTL (commit 5f5fd33): a
split quad that reached an otherwise idle block was never answered, and the
RTL's assertions fired in scan shift (design review, rows B1 and B2). The
hand-off views and the stall report now read the per-corner extraction that
the final report and sign-off read (row B3). The split-quad mend changes
the logic, so the block is laid out again from rtl/, which holds the `no_attach`
register of release 1.3 too. The metal-only ECO that brought that register
into release 1.3 (flow/eco_attach.tcl, flow/eco_attach_nets.tcl,
eco/no_attach.patch, signoff/gelada_tmu_base.toml, design_base.json) stays in
the tree outside the build and CI, and runs at commit d2ebbca. Release 1.4 is
recorded in runs/release_1_4.rst, and the earlier releases in
runs/releases.rst. Commits after 0323c04 change documents, run records,
signoff/pending, a comment of the Makefile and the cluster trial's bad-case
generator (tests/cases/trial_route_broken.py) only.

## Targets and results

Figures come from `make signoff` in a clean clone at commit 0323c04,
release 1.4 (runs/release_1_4.rst), unless a row says otherwise. Figures
that rest on the SRAMs' typical-only view, derated by 10% at SS and FF, are
estimates: the SRAM path slacks, the power and the IR drop, which add the
macros' IR budgets to their workload power.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit latency | at most 14 cycles | 13 cycles, with attaching on and off | sign-off (bench) |
| quads accepted, half repeats, all ports busy | at most 1.0 cycles per quad | 1.000 | sign-off (bench) |
| lookups on hits without bank conflicts | at most 2.0 cycles per lookup | 2.000 | sign-off (bench) |
| cells | 100,000 for sign-off's size bar (about 70,000 expected) | 70,430 after synthesis, 87,823 placed with buffers, taps, tree and 960 spares | sign-off |
| setup, func, 1.000 ns, OCV 5%, extracted | 0 ps | +5.9 ps at SS, +150.5 at TT, +224.3 at FF; TNS 0 | sign-off |
| hold, func | 0 ps | +23.0 ps at SS, +16.3 at TT, +6.8 at FF; TNS 0 | sign-off |
| setup and hold, shift, 10 ns | 0 ps | setup +6,435.5 ps at SS and more at TT, FF; hold as in func | sign-off |
| static IR drop, workload at TT (estimate) | 2% per rail; the block's share at most 1.0% | 0.533% (3.73 mV, VSS) on the worse rail, 0.517% (3.62 mV) on VDD, from the M9 pins | sign-off (ir, goals) |
| power, workload at 1 GHz, TT (estimate) |  | 68.3 mW, 44.7 mW of it in the macros, 1.08 mW leakage | sign-off |
| SRAM paths (estimates) | 0 ps | setup at SS +34.1 ps into the tag address, +308.2 ps out of the bank data; hold at FF +13.9 ps in, +163.7 ps out | `make sram-margins` |
| hold buffers |  | 5,516 (787 scan links, 1,855 ports, 2,792 register paths, 82 SRAM inputs) | `make hold-classes` |
| flat timing of the final netlist against sign-off | within 10 ps setup, 2 ps hold | within 0.7 ps setup and 0.1 ps hold in every mode and corner, on the flow's own extraction | `make flat-timing` in make signoff |
| clock-pin slew | 60 ps | 53.2 ps at SS (SRAM clock pins), 39.9 at TT, 37.2 at FF | `make clock-report` |
| clock skew at registers, SS / TT / FF |  | 43.8 / 37.2 / 34.0 ps | `make clock-report` |
| port registers from their mean | 30 ps at every corner | at most 24.8 ps (SS), 20.0 (TT), 17.5 (FF) | `make clock-report` |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's markers in the 66 windows that sign-off drew, and in 327 of the die's 330 windows over 25 seeds (runs/drc_sweep.rst); LVS and routing checks pass; ASAP7 has no antenna rules | sign-off, `make drc-sweep` |
| outline | at most 29,540 um2, 1.5:1 east-west | 210.384 x 140.400 um (29,538 um2) | sign-off (goals) |
| starting utilization | 53% | 55.4% with the spares and 55.0% without after detailed placement (57.7% after routing) | flow, sign-off |
| SLVT share | at most 28% of cells | 0% | `make vt-share` |
| scan | 8 balanced chains | 8 chains: seven of 2,193 flops and one of 2,192, each flushed in simulation of the final netlist; the 60 idle spare flops on none | `make scan-sim` |
| spare cells | about 1% of cells, each kind within about 15 um | 960 in 60 islands (16 kinds), 1.09% of placed logic cells, every row point within 17.1 um of each kind | `make spares-check` |
| metal-only ECO | no cell added, removed or moved; supply layers held | shown in release 1.3 on the no_attach change: 0 added, removed, resized or moved; 37 nets routed again on M1 to M7; M8, M9, V7, V8 unchanged (runs/release_1_3.rst, commit d2ebbca). The release 1.4 layout is built from rtl/ and carries no metal-only ECO | sign-off (frozen) at d2ebbca |
| stall and broadcast nets | met, no added stage | worst slack 154.0 ps (stall clones, depth 3), 143.7 ps (descriptor copies), 643.8 ps (weights), on the SS extraction of sign-off; 110 nets, 0 late | `make stall-report` |
| equivalence | proved | placed and routed netlists equal to rtl/ (equivalence step); sign-off's equiv proves all 17,543 registers, and its rtl check passes | make signoff |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, pin order | built from the release layout and stamped with commit 0323c04 and the DEF's sha256; each Liberty model timed on its own corner's SPEF of sign-off's extraction (OpenRCX, as the final report reads it), one SPEF view a corner; `make views-check` passes | `make views views-check` |
| coverage, mutants | 90% lines and branches | 100% lines, 99.76% branches; 29 of 30 mutants, 16 of 20 in control; the five survivors are argued in doc/verification.rst | sign-off |

## Status

The RTL was frozen at commit 2d1ffc3 (PendDepth 4) and changed twice after:
at 2156c8f (`no_attach`, descriptor-write bit 44, which switches attaching
off; design review, row A1) and at 5f5fd33 (the split-quad phase hold and the
assertion mask in scan shift; rows B1 and B2). The testbench's runs
`addressing` and `reset` gained the cases of 5f5fd33, which fail on the RTL
before it (runs/release_1_4.rst); `make split-idle-bad` and
`make shift-checks-bad` show that in every CI run. The mask feeds the
assertions alone, so the netlist keeps its 17,543 registers.

The release 1.4 layout is built from the release 1.3 floorplan and scripts
with one change: global routing keeps a 0.05 reserve on M4 instead of 0.10,
because the first run left one M4 edge over bank 0's pins after its repairs
(runs/release_1_4.rst). Setup at SS is +5.9 ps (release 1.3: +3.6 ps) and hold
at FF +6.8 ps (+6.2 ps). The flow's timing ECO repairs setup to a 5 ps margin
on the same extraction as sign-off's, so setup at SS stays near that margin.
Every slack is positive with TNS 0, and no bar changed.

Closed:
- specification, interface, integration notes and the review record (doc/);
- full RTL and a self-checking testbench whose runs pass in the simulator and
  in sign-off, with coverage and mutants in CI;
- synthesis, floorplan, power grid, scan, spare cells, placement, clock tree,
  routing, timing ECO and GDS at full size, rebuilt by `make signoff` from a
  clean checkout;
- every sign-off check that can finish passes on the release layout, the
  block's drop goal (at most 1.0% a rail) among them, and its main figures
  match runs/signoff.csv;
- own checks on the final layout (floorplan, spares, clocks, SLVT share,
  stall and broadcast nets, hold buffers, scan shift, SRAM margins, flat
  timing, equivalence of the placed and routed netlists), the early sign-off
  run on the routed DEF, and the hand-off views with their check;
- the block's own cluster trial of the release views (`make cluster-trial`,
  same build): PASS, 2,272 nets routed with 0 violations, 38 of 38 supply
  pins joined, worst boundary setup +407.5 ps (SS), hold +72.8 ps (FF),
  largest outside share 185.7 of 500 ps. The trial stands in for the
  cluster owner, who accepts the abstract or not in the cluster floorplan.

Open, as listed in signoff/pending with reason and stand-in:

| row | reason |
| --- | --- |
| gelada_tmu:sdc, :exceptions, :clocks, :constrained | tool: the command's audit session traces each of 2,263 ports twice, one timer search a port, at 9 to 10 s an input, so a mode needs about 7.3 hours against its 60-minute time-out (runs/audit_third.rst; on the release 1.4 layout it stopped after 506 and 882 ports in make signoff, 862 and 973 in the release run). In func the cost lies in the timer's clock reconvergence pessimism removal (runs/search_cost.rst); in shift the same pace is not explained. Stand-ins: the early run on the routed DEF passes sdc, constrained and exceptions, and the clock report stands in for clocks |
| drc_sweep_windows | the DRC sweep by seed on the release 1.4 layout (the 25 seeds of `DRC_SEEDS`, every run with 0 violations) leaves 3 of the die's 330 windows unchecked: `x06y06` and `x06y07`, wholly inside bank 1, which sign-off draws about 1.1% of the time a seed, and `x01y14` on the north edge, which those seeds drew on release 1.3 but not on the new layout; no further seed was run (runs/drc_sweep.rst) |

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
`make ci` passed through `.ci/run` in a clean clone with an empty HOME on
commit 13b610e in 10 minutes 41 seconds, and on the release commit 0323c04
in 10 minutes 57 seconds beside a `make signoff` run; later commits change
the README only. Besides the bench, it
runs `no-attach-bad`, `split-idle-bad` and `shift-checks-bad` (the
`no_attach`, `addressing` and `reset` runs must fail on a copy of the RTL
with one mend taken out), the placement with `spares-check` and
`spares-check-bad`, and the equivalence of the placed netlist with rtl/.

`make signoff` rebuilds the layout (with its spare cells and the timing ECO)
from a clean checkout, runs the own checks on it (among them the equivalence
of the placed and routed netlists with rtl/), the early sign-off run on the
routed DEF, the sign-off command, the flat timing with the SRAM margins, and
the views with their check. It takes about 100 minutes and up to 36 GB.
After it, `make stall-record` writes runs/stall_broadcast.rst,
`make cluster-trial` (with `make cluster-trial-bad`) tries the views in a
cluster outline, `make drc-sweep` runs sign-off's drc on the seeds of
`DRC_SEEDS`, and `make ir-share` (with `make ir-share-bad`) gives the drop
layer by layer. The release run is
`signoff run signoff/gelada_tmu.toml --release --out build/signoff/release`.

The sign-off configuration is signoff/gelada_tmu.toml: the layout after the
timing ECO and the drop goal, on the block's settings in
signoff/gelada_tmu_block.toml. CI uses signoff/gelada_tmu_ci.toml, the
block's settings without the drop goal, since its placed layout has no drop
figure. signoff/gelada_tmu_base.toml and design_base.json served the release
1.3 ECO's base and run at d2ebbca only.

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
