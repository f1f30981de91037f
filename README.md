# GELADA-TMU

GELADA-TMU is the texture unit front end of one GPU cluster. Four shader cores
send quads of texel-space coordinates on four valid/ready ports. The block
merges equal quads, reads the texels through an 8 KB two-way cache built from
eight SRAM macros, filters them bilinearly in RGBA8, and returns one 128-bit
result per quad. Misses go to the adjacent cluster L1 over a credit-based fill
link. A 288-bit bus of the neighbouring cluster crosses the block in two flop
stages. It is one flat hard block on ASAP7, closed at 1.0 GHz.

![Routed fifth layout: the bank row across the middle as two mirrored pairs, the tag macros along the top of the central column, signal wiring over the cells](runs/route_fifth.png)

## Targets and results

Each figure names its run; the run records in runs/ give the commit and the
report lines behind it. The block is not signed off: sign-off's verdict on the
fifth layout is SIGNOFF OPEN (24 checks pass, four are open on the tool), with
the rows of signoff/pending below.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit latency | at most 14 cycles | 13 cycles | sign-off, fifth layout, 4b58a40 |
| quads accepted, half repeats, all ports busy | at most 1.0 cycles per quad | 1.000 | sign-off, fifth layout, 4b58a40 |
| lookups on hits without bank conflicts | at most 2.0 cycles per lookup | 2.000 | sign-off, fifth layout, 4b58a40 |
| cells | about 50,000 planned | 69,729 after synthesis, 94,881 placed with buffers, taps and tree | runs/route_fifth.rst, 4b58a40 |
| setup, func, 1.000 ns, OCV 5%, extracted | 0 ps | +14.8 ps at SS, +147.9 at TT, +217.7 at FF; TNS 0 | runs/route_fifth.rst, 4b58a40 |
| hold, func | 0 ps | +17.6 ps at SS, +15.1 at TT, +8.2 at FF; TNS 0 | runs/route_fifth.rst, 4b58a40 |
| setup and hold, shift, 10 ns | 0 ps | setup +6,456.3 ps at SS and more at TT, FF; hold as in func (+8.2 ps at FF) | runs/route_fifth.rst, 4b58a40 |
| flat timing of the final netlist against sign-off | within 10 ps setup, 2 ps hold | setup within 9.8 ps (func SS: +5.0 against +14.8), hold within 1.2 ps, in both modes at every corner | runs/route_fifth.rst, 4b58a40 |
| clock-pin slew | 60 ps | 53.4 ps at SS, 38.9 at TT, 36.0 at FF | runs/route_fifth.rst, 4b58a40 |
| clock skew at registers, SS / TT / FF | | 32.5 / 23.3 / 21.3 ps | runs/route_fifth.rst, 4b58a40 |
| port registers from their mean | 30 ps at every corner | at most 15.0 ps (SS) | runs/route_fifth.rst, 4b58a40 |
| clock insertion at registers, SS / TT / FF | | 409.6-442.1 / 284.9-308.2 / 213.6-234.9 ps | runs/route_fifth.rst, 4b58a40 |
| static IR drop, workload at TT | 2% per rail | 1.73% (12.1 mV) on the worse rail, from the M9 pins | runs/route_fifth.rst, 4b58a40 |
| power, workload at 1 GHz, TT | | 68.7 mW, 44.7 mW of it the macros' budget, 1.1 mW leakage | runs/route_fifth.rst, 4b58a40 |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's markers, LVS and routing checks pass; ASAP7 has no antenna rules | runs/route_fifth.rst, 4b58a40 |
| starting utilization | 53% | 53.24% (60% after routing) | runs/route_fifth.rst, 4b58a40 |
| outline | 1.5:1 east-west | 210.384 x 140.400 um | runs/place_second.rst, 6de3801 |
| SLVT share | at most 28% of cells | 0% (LVT 38.1%, RVT 61.9%) | runs/route_fifth.rst, 4b58a40 |
| scan | 8 balanced chains | 8 chains of 2,192 and 2,193 flops, each flushed in simulation of the final netlist | runs/route_fifth.rst, 4b58a40 |
| stall and broadcast nets | met, no added stage | worst slack 104.1 ps (stall clones, tree depth 3), 89.6 ps (descriptor copies), 634.5 ps (weights) | runs/route_fifth.rst, 4b58a40 |
| coverage, mutants | 90% lines and branches | 100% lines, 99.76% branches; 29 of 30 mutants, 15 of 20 in control | sign-off, fifth layout, 4b58a40 |

## Status

The RTL is frozen at commit 2d1ffc3 (PendDepth 4). From there on an RTL
change needs a reason from a report, a review or a failing test.

Closed:
- specification, interface, integration notes and the review record (doc/);
- Murphi models of the fill link and the miss pipeline (`make model`, outside CI);
- full RTL and a self-checking testbench whose runs pass, with sign-off's
  coverage check in CI from the freeze on;
- synthesis, floorplan, scan, placement, clock tree, routing, ECO and GDS at
  full size, rebuilt by `make signoff` from a clean checkout;
- sign-off of the fifth layout: every check that can finish passes (24
  checks), and its main figures are recorded in runs/signoff.csv;
- own checks on the final layout: floorplan, clock report with the port
  registers' spread, SLVT share, stall and broadcast nets, scan shift of all
  eight chains, flat timing against sign-off, and the hand-off views with
  their check (`make views views-check`).

Open (signoff/pending lists each item, with its reason):
- sign-off's sdc, exceptions, clocks and constrained checks cannot finish on
  this block: their audit session traces paths from each of the 2,272 ports
  in turn, some 10 s each, and ends at its 60-minute time-out. The early run,
  which groups a bus's bits, passes sdc, constrained and exceptions on the
  placed layout in CI, and the clock report stands in for the clock check.
  These rows start with 'tool:';
- the locked cell limit of 100,000 is twice the planned 50,000 (row
  `locked_cells_limit`).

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
OpenROAD-flow-scripts, Verilator, Python 3 with pytest, and the tools listed in
tools/README.rst.

`make signoff` rebuilds the layout from a clean checkout, runs the own checks,
the sign-off command, the flat timing and the views. On the fifth layout it
took 88 minutes, most of them in sign-off's audit session until its
time-out, and up to 36 GB.

`make ci` passed in a clean clone with an empty HOME on commit 15fdadb in
15 minutes 19 seconds, with coverage among its sign-off checks.
