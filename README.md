# GELADA-TMU

GELADA-TMU is the texture unit front end of one GPU cluster. Four shader cores
send quads of texel-space coordinates on four valid/ready ports. The block
merges equal quads, reads the texels through an 8 KB two-way cache built from
eight SRAM macros, filters them bilinearly in RGBA8, and returns one 128-bit
result per quad. Misses go to the adjacent cluster L1 over a credit-based fill
link. A 288-bit bus of the neighbouring cluster crosses the block in two flop
stages. It is one flat hard block on ASAP7, closed at 1.0 GHz.

![Routed sixth layout: the bank row across the middle as two mirrored pairs, the tag macros along the top of the central column, signal wiring over the cells](runs/route_sixth.png)

## Targets and results

Each figure names its run; the run records in runs/ give the commit and the
report lines behind it. The figures of the sixth layout come from `make
signoff` in a clean clone at commit 5269e52 (RTL frozen at 2d1ffc3). The
block is not signed off: sign-off's verdict on the sixth layout is
SIGNOFF OPEN (24 checks pass, four are open on the tool, in the run with
`--record`), with the rows of signoff/pending below. The `make signoff` run
itself failed the record check, because runs/signoff.csv still held the
fifth layout's figures, and its flat timing on one listed item.

Figures that rest on the SRAMs' typical-only view, derated by 10% at SS and
FF, are estimates: the SRAM path slacks, the power (44.7 mW of it is the
macros' budget) and the IR drop, which takes the same budgets.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit latency | at most 14 cycles | 13 cycles | sign-off, sixth layout, 5269e52 |
| quads accepted, half repeats, all ports busy | at most 1.0 cycles per quad | 1.000 | sign-off, sixth layout, 5269e52 |
| lookups on hits without bank conflicts | at most 2.0 cycles per lookup | 2.000 | sign-off, sixth layout, 5269e52 |
| cells | 100,000 for sign-off's size bar (about 70,000 expected) | 69,729 after synthesis, 84,021 placed with buffers, taps and tree | sign-off, sixth layout, 5269e52 |
| setup, func, 1.000 ns, OCV 5%, extracted | 0 ps | +15.4 ps at SS, +151.4 at TT, +221.0 at FF; TNS 0 | runs/route_sixth.rst, 5269e52 |
| hold, func | 0 ps | +20.5 ps at SS, +15.5 at TT, +9.0 at FF; TNS 0 | runs/route_sixth.rst, 5269e52 |
| setup and hold, shift, 10 ns | 0 ps | setup +6,445.8 ps at SS and more at TT, FF; hold as in func (+9.0 ps at FF) | runs/route_sixth.rst, 5269e52 |
| SRAM paths (estimates) | 0 ps | setup at SS +25.9 ps into the tag address, +316.4 ps out of the bank data; hold at FF +21.2 ps in, +169.7 ps out (`make sram-margins`) | runs/route_sixth.rst, 5269e52 |
| hold buffers | | 4,320 (805 scan links, 2,335 ports, 1,111 register paths, 69 SRAM inputs), against 14,443 on the fifth layout | runs/route_sixth.rst, 5269e52 |
| flat timing of the final netlist against sign-off | within 10 ps setup, 2 ps hold | setup within 8.0 ps; hold within 1.9 ps except SS, 2.7 ps apart (23.1 against 20.5 ps), a listed miss | runs/route_sixth.rst, 5269e52 |
| clock-pin slew | 60 ps | 53.3 ps at SS, 40.5 at TT, 38.6 at FF | runs/route_sixth.rst, 5269e52 |
| clock skew at registers, SS / TT / FF | | 31.9 / 25.2 / 22.7 ps | runs/route_sixth.rst, 5269e52 |
| port registers from their mean | 30 ps at every corner | at most 18.3 ps (SS) | runs/route_sixth.rst, 5269e52 |
| clock insertion at registers, SS / TT / FF | | 430.7-462.6 / 298.7-324.0 / 224.3-247.0 ps | runs/route_sixth.rst, 5269e52 |
| static IR drop, workload at TT (estimate) | 2% per rail | 1.73% (12.1 mV) on the worse rail, from the M9 pins | sign-off, sixth layout, 5269e52 |
| power, workload at 1 GHz, TT (estimate) | | 68.2 mW, 44.7 mW of it the macros' budget, 1.08 mW leakage | sign-off, sixth layout, 5269e52 |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's markers, LVS and routing checks pass; ASAP7 has no antenna rules | sign-off, sixth layout, 5269e52 |
| outline | at most 29,540 um2, 1.5:1 east-west | 210.384 x 140.400 um (29,538 um2), judged by sign-off on the placed layout in CI and on the routed one | sign-off, sixth layout, 5269e52 |
| starting utilization | 53% | 53.24% (57.0% after routing) | sign-off, sixth layout, 5269e52 |
| SLVT share | at most 28% of cells | 0% (LVT 42.1%, RVT 57.9%) | runs/route_sixth.rst, 5269e52 |
| scan | 8 balanced chains | 8 chains of 2,192 and 2,193 flops in clock-leaf order, each flushed in simulation of the final netlist | runs/route_sixth.rst, 5269e52 |
| stall and broadcast nets | met, no added stage | worst slack 113.3 ps (stall clones, tree depth 3), 118.9 ps (descriptor copies), 655.2 ps (weights) | runs/route_sixth.rst, 5269e52 |
| coverage, mutants | 90% lines and branches | 100% lines, 99.76% branches; 29 of 30 mutants, 15 of 20 in control | sign-off, sixth layout, 5269e52 |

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
- sign-off of the sixth layout: every check that can finish passes (24
  checks), and its main figures are recorded in runs/signoff.csv;
- the early sign-off run on the routed DEF (sdc, constrained, exceptions),
  run by `make signoff`;
- own checks on the final layout: floorplan, clock report with the port
  registers' spread, SLVT share, stall and broadcast nets, hold buffers by
  class, scan shift of all eight chains, SRAM path margins, flat timing
  against sign-off, and the hand-off views with their check (`make views
  views-check`).

Open (signoff/pending lists each item, with its reason and stand-in):
- sign-off's sdc, exceptions, clocks and constrained checks do not finish in
  a whole run: their audit session traces paths from each of the 2,272 ports
  in turn and ends at its 60-minute time-out, having reached 313 (func) and
  334 (shift) ports on the sixth layout. A run of these four checks alone with
patience = 21 on the fifth layout made two passes over the ports and after
6 h 46 min had taken some 1,400 of 2,272 in its second, so it cannot finish
within a session. These rows start
  with 'tool:'. The early run of `make signoff` stands in for sdc,
  constrained and exceptions on the routed layout, and the clock report for
  clocks;
- flat timing reads SS hold 2.7 ps above sign-off on one port path, over its
  own 2 ps bar (row `flat_timing_hold_SS`); FF hold, the binding corner,
  agrees within 0.1 ps.

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review, verification plan, protocol models |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and simulation models of the macros and the clock gate |
| model/ | bit-exact reference model in Python and its vector generator |
| formal/ | Murphi models of the fill link and the miss pipeline |
| constraints/ | SDC by mode |
| flow/ | flow settings, floorplan generator and layout scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, the specification's locked limits, open items |
| scripts/ | own checks of targets that sign-off does not measure |
| runs/ | run table, run records, layout pictures |
| tests/ | test inputs written here (cases/) |

## Testing

The test command is `make ci`, which CI runs through `.ci/run`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Verilator (which sign-off builds the bench with),
Python 3 with pytest, and the tools listed in tools/README.rst.

`make signoff` rebuilds the layout from a clean checkout, runs the own checks,
the early sign-off run on the routed DEF, the sign-off command, the flat
timing with the SRAM margins, and the views. On the sixth layout it took 99
minutes, most of them in sign-off's audit session until its time-out, and up
to 36 GB. `signoff run signoff/gelada_tmu.toml --record --out
build/signoff/record` renews runs/signoff.csv after a layout changes.

`make ci` passed in a clean clone with an empty HOME on commit 5269e52 in
15 minutes 26 seconds.
