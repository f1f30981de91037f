# GELADA-TMU

GELADA-TMU is the texture unit front end of one GPU cluster. Four shader cores
send quads of texel-space coordinates on four valid/ready ports. The block
merges equal quads, reads the texels through an 8 KB two-way cache built from
eight SRAM macros, filters them bilinearly in RGBA8, and returns one 128-bit
result per quad. Misses go to the adjacent cluster L1 over a credit-based fill
link. A 288-bit bus of the neighbouring cluster crosses the block in two flop
stages. It is one flat hard block on ASAP7, closed at 1.0 GHz.

![Release 1.1 layout (the sixth layout, rebuilt unchanged for releases 1.0 and 1.1): the bank row across the middle as two mirrored pairs, the tag macros along the top of the central column, signal wiring over the cells](runs/route_sixth.png)

**The block is not signed off.** Release 1.1 (commit 51c2323) gets SIGNOFF
OPEN from the sign-off command's whole run and SIGNOFF FAIL from its release
run: every check that can finish passes, every own script of `make signoff`
passes, and four checks (sdc, exceptions, clocks, constrained) cannot finish,
because the command's audit session needs about 7.3 hours a mode on a block
of 17,550 registers (measured on a quiet machine), against its 60-minute
time-out (see Status and Release 1.1).

## Targets and results

All figures come from release 1.1: `make signoff` in a clean clone at
commit 51c2323, which rebuilt the sixth layout unchanged (the same
routed DEF, sha256 6db27a562f7c…, as in release 1.0 and the sixth layout),
and the run records in runs/ that it names. Figures that rest on the SRAMs' typical-only view, derated by 10% at
SS and FF, are estimates: the SRAM path slacks, the power (44.7 mW of it is
the macros' budget) and the IR drop, which takes the same budgets.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit latency | at most 14 cycles | 13 cycles | sign-off (bench) |
| quads accepted, half repeats, all ports busy | at most 1.0 cycles per quad | 1.000 | sign-off (bench) |
| lookups on hits without bank conflicts | at most 2.0 cycles per lookup | 2.000 | sign-off (bench) |
| cells | 100,000 for sign-off's size bar (about 70,000 expected) | 69,729 after synthesis, 84,021 placed with buffers, taps and tree | sign-off |
| setup, func, 1.000 ns, OCV 5%, extracted | 0 ps | +15.4 ps at SS, +151.4 at TT, +221.0 at FF; TNS 0 | sign-off |
| hold, func | 0 ps | +20.5 ps at SS, +15.5 at TT, +9.0 at FF; TNS 0 | sign-off |
| setup and hold, shift, 10 ns | 0 ps | setup +6,445.8 ps at SS and more at TT, FF; hold as in func (+9.0 ps at FF) | sign-off |
| SRAM paths (estimates) | 0 ps | setup at SS +25.9 ps into the tag address, +316.4 ps out of the bank data; hold at FF +21.2 ps in, +169.7 ps out | `make sram-margins` |
| hold buffers | | 4,320 (805 scan links, 2,335 ports, 1,111 register paths, 69 SRAM inputs) | `make hold-classes`, runs/route_sixth.rst |
| flat timing of the final netlist against sign-off | within 10 ps setup, 2 ps hold | setup within 8.0 ps, hold within 1.1 ps (SS 20.2 against 20.5 ps), with the port budgets counted from sign-off's reference register | `make flat-timing` in make signoff, runs/release_1_1.rst |
| clock-pin slew | 60 ps | 53.3 ps at SS, 40.5 at TT, 38.6 at FF | `make clock-report` |
| clock skew at registers, SS / TT / FF | | 31.9 / 25.2 / 22.7 ps | `make clock-report` |
| port registers from their mean | 30 ps at every corner | at most 18.3 ps (SS) | `make clock-report` |
| clock insertion at registers, SS / TT / FF | | 430.7-462.6 / 298.7-324.0 / 224.3-247.0 ps | `make clock-report` |
| static IR drop, workload at TT (estimate) | 2% per rail | 1.73% (12.1 mV) on the worse rail, from the M9 pins | sign-off |
| power, workload at 1 GHz, TT (estimate) | | 68.2 mW, 44.7 mW of it the macros' budget, 1.08 mW leakage | sign-off |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's markers, LVS and routing checks pass; ASAP7 has no antenna rules | sign-off |
| outline | at most 29,540 um2, 1.5:1 east-west | 210.384 x 140.400 um (29,538 um2) | sign-off (goals) |
| starting utilization | 53% | 53.24% (57.0% after routing) | sign-off |
| SLVT share | at most 28% of cells | 0% (LVT 42.1%, RVT 57.9%) | `make vt-share` |
| scan | 8 balanced chains | 8 chains of 2,192 and 2,193 flops in clock-leaf order, each flushed in simulation of the final netlist | `make scan-sim` |
| stall and broadcast nets | met, no added stage, equivalence holds | worst slack 113.3 ps (stall clones, tree depth 3), 118.9 ps (descriptor copies), 655.2 ps (weights); routed netlist equal to the RTL | runs/stall_broadcast.rst |
| equivalence | proved | placed and routed netlists equal to the RTL (equivalence step); sign-off's equiv proved, its rtl check proved all but 560 of 53,956 compare points, which rest on random simulation | runs/stall_broadcast.rst |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, pin order | all built from the release layout, stamped with commit and layout, with scan arcs in the models; `make views-check` passes | `make views views-check` |
| cluster trial of the abstract | every pin routed, supply joined, boundary paths met within budget | 2,272 pins routed on M2 to M7 with 0 violations, 38 of 38 supply pins joined, worst boundary setup +434.4 ps (SS), hold +70.7 ps (FF), largest outside share 183.1 of 500 ps | runs/cluster_trial.rst |
| coverage, mutants | 90% lines and branches | 100% lines, 99.76% branches; 29 of 30 mutants, 16 of 20 in control (15 in release 1.0); the five survivors are argued in doc/verification.rst | sign-off |

The goals of the locked limits are judged by sign-off's goals check: the
bench figures and the outline in CI (the outline on CI's placed layout) and
all of them in the whole run.

## Status

The RTL is frozen at commit 2d1ffc3 (PendDepth 4). From there on an RTL
change needs a reason from a report, a review or a failing test.

Closed:
- specification, interface, integration notes and the review record (doc/);
- Murphi models of the fill link and the miss pipeline (`make model`, outside CI);
- full RTL and a self-checking testbench whose runs pass in the simulator
  (`make bench`, in CI) and in sign-off, with coverage in CI from the freeze on;
- synthesis, floorplan, scan, placement, clock tree, routing, ECO and GDS at
  full size, rebuilt by `make signoff` from a clean checkout;
- every sign-off check that can finish passes on the release layout (25
  pass, 5 are not applicable, 4 are open), and its main figures match
  runs/signoff.csv (the record check passes);
- the early sign-off run on the routed DEF (sdc, constrained, exceptions);
- own checks on the final layout: floorplan, clock report with the port
  registers' spread, SLVT share, stall and broadcast nets, hold buffers by
  class, scan shift of all eight chains, SRAM path margins, flat timing
  against sign-off, and equivalence of the placed and routed netlists;
- the hand-off views with their check, and the block's own cluster trial of
  the abstract (`make cluster-trial`, outside CI). The trial is only a
  stand-in: the abstract is accepted or not by the cluster owner, in the
  cluster floorplan.

Open, as listed in signoff/pending with reason and stand-in:

| row | reason |
| --- | --- |
| gelada_tmu:sdc, :exceptions, :clocks, :constrained | tool: the command's audit session traces each of 2,263 ports twice, one timer search a port, at 9 to 10 s an input. On a quiet machine with a 6-hour time-out its first pass took 3 h 36 min a mode, and its second pass went at the same pace until the run was stopped at 4 h 10 min: a mode needs about 7.3 hours (runs/audit_third.rst). In func the cost lies in the timer's clock reconvergence pessimism removal: 35,118 clock infos and 25.1 M stored paths, and a search from any input takes 6.6 to 10.3 s, against 0.17 to 0.22 s without it; in shift a search takes 1 to 2 s, so the shift audit's equal pace is not explained (runs/search_cost.rst). The time-out is back at 60 minutes. Stand-ins: the early run on the routed DEF passes sdc, constrained and exceptions; the clock report stands in for clocks |

## Release 1.1

Release 1.1 is commit 51c2323 (runs/release_1_1.rst). Against release 1.0
it changes no RTL and rebuilds the same layout: the flat timing counts its
port budgets from sign-off's reference register, the bench gained a case that
catches mutant 94, and the four audit-bound rows carry measured figures.
The commits after it change documents, run records and the reasons of the
pending rows, and add `make search-cost`, which is outside the build.

- `make signoff` in a clean clone at 51c2323 (build folder empty,
  8 threads) took 86 minutes and exited 0. It rebuilt the routed DEF byte for
  byte. The sign-off command gave SIGNOFF OPEN (25 passed; open: clocks, sdc,
  constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
  faults). Every own step passed: the own checks on the final layout, the
  equivalence of the placed and routed netlists, the early run on the routed
  DEF, flat timing (FLAT TIMING PASS), SRAM margins, and the views with their
  check (VIEWS CHECK PASS, every view stamped with 51c2323, clean).
  `make stall-record`, `make cluster-trial` and `make cluster-trial-bad`
  then passed on that build.
- `signoff run signoff/gelada_tmu.toml --release --out build/signoff/release`
  on the same build (74 minutes) gave SIGNOFF FAIL: 25 passed, and the four
  audit-bound checks (clocks, sdc, constrained, exceptions) failed on the
  same time-out, since the release bars allow no open item. Release 1.1 is
  therefore not signed off.
- Third attempt at the audit (runs/audit_third.rst): with `patience = 6`
  on a quiet machine the audit's first pass took 3 h 36 min a mode, and the
  run was stopped 31 minutes into its second pass, which it could not have
  finished within its time-out: a mode needs about 7.3 hours, a whole run
  about 8. `patience` is back at 1. In func the cost of one search lies in
  the timer's CRPR tags; in shift a search is cheaper, and the audit's equal
  pace there is not explained (runs/search_cost.rst).
- Flat timing (runs/flat_timing_reference.rst): the 2.7 ps SS hold gap came
  from the port budgets' reference register, which each timer picks as the
  register nearest its own mean arrival. The flat timing now counts from
  sign-off's register and passes; the row `flat_timing_hold_SS` is gone.
- Mutants (doc/verification.rst, Mutant survivors): the merges run gained
  late repeats, which catch mutant 94. The other five survivors change
  nothing that the interface specification fixes at the ports, and are
  argued cycle by cycle. Release 1.1's run caught 29 of 30 mutants and 16 of
  20 in control (15 in release 1.0).
- Records: runs/release_1_1.rst, runs/audit_third.rst,
  runs/search_cost.rst, runs/flat_timing_reference.rst,
  runs/stall_broadcast.rst, runs/cluster_trial.rst.

## Release 1.0

Release 1.0 is commit 2954fcb (runs/release_1_0.rst), on the same layout.
`make signoff` took 94 minutes and ended with the flat timing failing on its
then listed row `flat_timing_hold_SS` (fixed in release 1.1). The sign-off
command gave SIGNOFF OPEN in its whole run and SIGNOFF FAIL in its release
run, on the same four audit-bound checks, which then stood as 'tool:' rows
with an estimate of 8 to 9 hours a mode that had not been measured on a
quiet machine.

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review, verification plan, protocol models |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and simulation models of the macros and the clock gate |
| model/ | bit-exact reference model in Python and its vector generator |
| formal/ | Murphi models of the fill link and the miss pipeline |
| constraints/ | SDC by mode, and for the timing models |
| flow/ | flow settings, floorplan generator, layout scripts and the cluster trial |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, the specification's locked limits, open items |
| scripts/ | own checks of targets that sign-off does not measure, view stamps, run records |
| runs/ | run table, run records, layout pictures |
| tests/ | test inputs written here (cases/) |

## Testing

The test command is `make ci`, which CI runs through `.ci/run`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Verilator (which sign-off builds the bench with),
Python 3 with pytest, and the tools listed in tools/README.rst.

`make signoff` rebuilds the layout from a clean checkout, runs the own checks
(equivalence of the placed and routed netlists among them), the early
sign-off run on the routed DEF, the sign-off command, the flat timing with
the SRAM margins, and the views with their check. It took 86 minutes for
release 1.1 and takes up to 36 GB.
After it, `make stall-record` writes runs/stall_broadcast.rst from its
reports, and `make cluster-trial` (with `make cluster-trial-bad`) tries the
views in a cluster outline. `signoff run signoff/gelada_tmu.toml --record
--out build/signoff/record` renews runs/signoff.csv after a layout changes.

`make ci` passed through `.ci/run` in a clean clone with an empty HOME on
commit 4e4f4f1 in 14 minutes 6 seconds; later commits change the README and
run records only.
