# GELADA-TMU

GELADA-TMU is the texture unit front end of one GPU cluster. Four shader cores
send quads of texel-space coordinates on four valid/ready ports. The block
merges equal quads, reads the texels through an 8 KB two-way cache built from
eight SRAM macros, filters them bilinearly in RGBA8, and returns one 128-bit
result per quad. Misses go to the adjacent cluster L1 over a credit-based fill
link. A 288-bit bus of the neighbouring cluster crosses the block in two flop
stages. It is one flat hard block on ASAP7, closed at 1.0 GHz.

![Placed layout: the bank row across the middle as two mirrored pairs, the tag macros along the top of the central column](runs/place_layout.png)

## Targets and results

Each figure names its run; the run records in runs/ give the commit and the
report lines behind it. The block is not signed off.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit latency | at most 14 cycles | 13 cycles | sign-off function checks in CI, 6de3801 |
| quads accepted, half repeats, all ports busy | at most 1.0 cycles per quad | 1.000 | sign-off function checks in CI, 6de3801 |
| lookups on hits without bank conflicts | at most 2.0 cycles per lookup | 2.000 | sign-off function checks in CI, 6de3801 |
| cells | about 50,000 planned | 69,956 at PendDepth 4 (nearest of 4 to 8) | runs/place_second.rst, 6de3801 |
| setup at SS, 1.000 ns, OCV 5%, placed, ideal clock | no worse than -50 ps at placement | -51.0 ps before and +26.4 ps after the placement repair (north-band blockage for routing); -36.8 / +26.2 ps without it | runs/place_second.rst, 5a38196 and 6de3801 |
| hold at FF, placed, ideal clock | 0 ps | +13.3 ps | runs/place_second.rst, 5a38196 |
| starting utilization | 53% | 53.26% | runs/place_second.rst, 6de3801 |
| outline | 1.5:1 east-west | 210.384 x 140.400 um | runs/place_second.rst, 6de3801 |
| SLVT share | at most 28% of cells | 0% after synthesis | runs/place_second.rst, 6de3801 |
| scan | 8 balanced chains | 8 chains of 2,192 and 2,193 flops | runs/place_second.rst, 6de3801 |
| setup at SS after routing, flow's view | 0 ps | -29.3 ps after the routed ECO (second layout) | runs/route_first.rst, 60ff3c9 |
| setup, sign-off, func SS, first routed layout | 0 ps | -0.003 ps on one endpoint; shift mode and TT, FF met | runs/route_first.rst, 60ff3c9 |
| hold, sign-off, all modes and corners, first routed layout | 0 ps | met (+0.9 ps worst) | runs/route_first.rst, 60ff3c9 |
| clock-pin slew | 60 ps at TT | 48.5 ps at TT (74.3 ps at SS on three pins) | runs/route_first.rst, 60ff3c9 |
| clock skew, SS / FF | | 44.4 / 21.9 ps | runs/route_first.rst, 60ff3c9 |
| static IR drop | 2% per rail | 13.9% VDD, 14.2% VSS (flow's own analysis, default activity) | runs/route_first.rst, 60ff3c9 |
| DRC, LVS | clean | both pass on the first routed layout; ASAP7 has no antenna rules | runs/route_first.rst, 60ff3c9 |

## Status

Closed:
- specification, interface, integration notes and the review record (doc/);
- Murphi models of the fill link and the miss pipeline (`make model`, outside CI);
- full RTL at PendDepth 4 and a self-checking testbench whose runs pass;
  sign-off's mutant check catches 29 of 30 mutants over all modules and 15 of
  20 in control logic, and coverage is 100% of lines and 99.76% of branches;
- synthesis, floorplan, scan and placement at full size, with equivalence of
  the placed netlist to the RTL;
- clock tree, global route without overflow, detailed route without
  violations and a merged GDS;
- own checks: clock report by corner, SLVT share, stall and broadcast nets,
  and a scan shift simulation of all eight chains (runs/own_checks.rst).

Open (signoff/pending lists each item that sign-off judges, with its figure):
- setup after routing: the second layout, with the SRAM clocks on the free
  tree, misses by 29.3 ps in the flow's view (bank words into the filter lanes
  and into the tag SRAM addresses);
- static IR drop of about 14% against the 2% limit, worst in the channel
  between banks 2 and 3;
- three clock pins over 60 ps at SS (TT is within the limit);
- the whole sign-off run was made on the first routed layout, whose SRAM
  clocks were hung behind clock gates; equivalence, the RTL check, gate-level
  simulation, power and IR failed or could not run there, and the run did not
  reach its last checks. No whole run has judged the second layout;
- the hand-off views (LEF, Liberty at SS and FF, SPEF, pin order) are not
  written yet;
- RTL freeze is not declared.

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
