# BISHA-KSG

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway: one flat ASAP7 block,
`bisha_ksg`, at 1.03125 GHz with 14 SRAM macros. It checks every order against the kill flags of its firm, desk, account,
symbol and session in a fixed five-cycle pipeline, keeps the accepted orders in a 2,048-entry live-order table, and turns every
acknowledged kill into exactly one cancel for each live order under the killed node, on four credit-paced exchange ports.

![routed layout](runs/bisha_ksg_route.png)

The design is **not signed off**. It is routed, merged to GDS and judged by whole sign-off runs in both power workloads, and
the misses below stay open in `signoff/pending`.

## Targets and measured results

Figures are from the whole sign-off runs r2 (functional peak) and r3 (shift) on the flow of commit e0f04b9, from run r4 (IR
with three M9 straps a bundle, commit 00d4645), and from the own checks on the layout of r3. runs/ has the table of runs and a
record of each.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup in four modes at SS | 0 ps, 30 ps uncertainty, 5% OCV | +34.5 ps worst (func and bist) | r2 | met |
| hold in four modes at SS and FF | 0 ps, 8 ps uncertainty | +7.8 ps worst (FF) | r2 | met |
| port budgets, skew at port registers, clocks | the specification's | not judged: the shift-mode audit at SS timed out | r2, r3 | open |
| verdict latency | at most 7 cycles | 5 cycles | bench | met |
| kill sweep efficiency | at least 0.70 | 0.967 (7.55 kills per 1,000 cycles, `KILL_SLOTS` 2) | r2 | met |
| static IR drop per rail, functional peak | 2.4% at measured power | VDD 1.73%, VSS 2.23% (54.3 mW) | r4 | met |
| static IR drop per rail, shift | 2.4% at measured power | VDD 0.78%, VSS 0.77% (22.7 mW) | r3 | met |
| SLVT share | at most 35% | 0.00% | r3, own check | met |
| starting utilization | 54% | 54.00% | r3, own check | met |
| shift-group edges apart at their flops | at least 300 ps | 346.7 ps at FF, 699.2 ps at SS (smallest) | r3, own check | met |
| scan shift through every chain, dead cycles (DR-7) | no bit lost | 16 of 16 chains at SS and FF | r3, own check | met |
| no unknown control output after reset | 0 | 0 of 5,566 values, RTL and final netlist | r3, own check | met |
| bench on the final netlist, BIST included | passes | 12 of 12 runs from four starts | r2, r3 | met |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r2 | met |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 20 of 20 | r2 | missed |
| routing, DRC, LVS | clean | 12 to 14 faults at the cancel-queue pins, 2 DRC markers, 2 LVS shorts | r2, r3 | missed |
| cell count | planned 50,000 | 95,894 logic cells, 111,470 placed | r2 | about twice the estimate |

## RTL freeze

The RTL is frozen as of commit 7a71aa2, the last that changed it. At 1.6:1 and 54% starting utilization the core is 270.05 x 169.02 um and the die
272.21 x 171.18 um (doc/floorplan.rst, section Outline). Synthesis gives 96,134 cells (95,894 logic cells, 15,529
registers), and the routed layout of run r2 has 111,470 placed cells. Later RTL changes need a reason from a report, a review or a failing
test.

The design is about twice its planned 50,000 instances. `KILL_SLOTS` is 2, the allowed value that comes nearest the plan:
synthesis gave 94,585, 96,557 and 97,030 cells at 2, 4 and 8 (runs/s3_kill_slots.rst). The states and exchange ports of the
2,048 handles, with the accept port, four retire ports, the sweep match and four emitters updating them in one cycle, cost
about 70,000 cells in the live-order table alone, and no allowed value of the parameter moves that.

## What is closed and what is open

Closed: the specification, the Murphi models, the full RTL (frozen), the self-checking testbench with all 12 runs passing on the
RTL and on both netlists, coverage, constraints for the four modes, the flow from synthesis to GDS and the hand-off views,
timing in every mode at both corners, IR in both workloads, and the own checks.

Open, each with its figure in `signoff/pending`: five mutant survivors that change no output a functional run reaches (the bar
needs one more), the router's faults and the LVS shorts at the pins of two cancel-queue register files, two DRC markers, the
sign-off's clock, SDC, constraint and exception checks, whose shift-mode session at SS did not finish within the command's
60 minutes, and the record of a whole run in `runs/signoff.csv`.

## Using the repository

| command | what it does |
|---|---|
| `make views` | synthesis, scan swap, floorplan, power grid, placement, scan stitching, clock trees, repair, routing, GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode) in `build/flow/views/` |
| `make signoff` | `make views`, then the whole sign-off in both workloads (`signoff run signoff/bisha_ksg.toml`, with `-D workload=shift`), then `make own-checks` |
| `make own-checks` | the checks that sign-off does not make: SLVT share, starting utilization, group offsets at SS and FF, four-state reset simulation, scan shift simulation through every chain |
| `make test-own-checks`, `make test-check-floorplan` | the own checks on bad inputs |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make ci-flow`, `make equivalence`, `make early`, `make check-floorplan` | the flow through placement in every mode, its equivalence with the RTL, the early sign-off and the floorplan and chain checks |
| `make model` | the Murphi models of the kill and cancel protocol (needs the Debian package rumur, outside CI) |

`.ci/run` is what CI runs. The tools the project needs are the installed `signoff` command, OpenROAD, Verilator, KLayout and
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The documents are in `doc/` (start at doc/index.rst), and the runs and their records in `runs/`.
