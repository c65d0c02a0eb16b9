# BISHA-KSG

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway: one flat ASAP7 block,
`bisha_ksg`, at 1.03125 GHz with 14 SRAM macros. It checks every order against the kill flags of its firm, desk, account,
symbol and session in a fixed five-cycle pipeline, keeps the accepted orders in a 2,048-entry live-order table, and turns every
acknowledged kill into exactly one cancel for each live order under the killed node, on four credit-paced exchange ports.

![routed layout](runs/bisha_ksg_route.png)

The routed layout of runs r7 and r8 (the same routed DEF).

The block is **signed off and released**. Release 1.0 is commit 4fd3855: `make release` on a clean checkout of it (run r8)
gives `SIGNOFF PASS` under sign-off's release bars in the functional peak and in the shift workload, and the own checks pass
8 of 8. `make signoff` on a clean checkout of commit 60a8491 (run r7), whose design inputs 4fd3855 leaves unchanged, gives
`SIGNOFF PASS` in both workloads too.

## Targets and measured results

Figures are from run r7 (`make signoff` on a clean checkout of commit 60a8491) in the functional peak and shift workloads,
and from its own checks, unless the run column names another. Runs l7 (the flow alone) and r8 (the release runs on commit
4fd3855) have the same routed DEF, netlist and Liberty views (same checksums), and r8 measured the same figures. runs/ has the
table of runs and a record of each, and `runs/signoff.csv` holds the figures that r7 recorded.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup in four modes at SS | 0 ps, 30 ps uncertainty, 5% OCV | +56.1 ps worst (func and bist) | r7 | met |
| hold in four modes at SS and FF | 0 ps, 8 ps uncertainty | +7.9 ps worst (FF) | r7 | met |
| input budgets (order and kill 390 ps, retire 485 ps, ring 1.6 ns) | the specification's | all ports pass, skew at port registers 25.6 ps at most (limit 48.5) | r7 | met |
| output budgets (verdict 435 ps, cancels 485 ps, ring 1.6 ns) | the specification's | all ports pass, worst output setup slack +96.2 ps at SS | r7 | met |
| clock-pin slew at the typical corner | 60 ps | 27.9 ps, no pin over | r7 | met |
| verdict latency | at most 7 cycles | 5 cycles | r7 bench | met |
| kill sweep efficiency | at least 0.70 | 0.967 (7.55 kills per 1,000 cycles, `KILL_SLOTS` 2) | r7 | met |
| static IR drop per rail, functional peak | 2.4% at measured power | VDD 1.44%, VSS 2.16% (54.4 mW) | r7 | met |
| static IR drop per rail, shift | 2.4% at measured power | VDD 0.68%, VSS 0.64% (22.7 mW) | r7 | met |
| SLVT share | at most 35% | 0.00% | r7, own check | met |
| starting utilization | 54% | 54.00% | r7, own check | met |
| outline | at most 46,600 um2, aspect 1.58 to 1.62 | 46,598 um2, 1.590 (272.21 x 171.18 um) | r7 | met |
| shift-group edges apart at their flops | at least 300 ps | 355.4 ps at FF, 682.8 ps at SS (smallest) | r7, own check | met |
| scan shift through every chain, dead cycles (DR-7) | no bit lost | 16 of 16 chains at SS and FF | r7, own check | met |
| no unknown control output after reset | 0 | 0 of 5,566 values, RTL and final netlist | r7, own check | met |
| bench on the synthesized and final netlists, BIST included | passes | 12 of 12 runs | r7 | met |
| BIST on the final netlist | passes | 2,819 core cycles, pass | r8 (same netlist as r7) | met |
| Liberty views against flat timing | a few ps a port group | within 0.8 ps in every port group at SS and FF | r8 (same views as r7) | met |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r7 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | r7 | met |
| routing, DRC, LVS | clean | 0 router faults, 0 DRC markers in 101 sampled windows, LVS clean | r7 | met |
| cell count | estimated 50,000 | 96,134 synthesized, 109,173 placed | r7 | about twice the estimate |

## RTL freeze

The RTL is frozen as of commit 7a71aa2, the last that changed it, and the outline was fixed with it (doc/floorplan.rst,
section Outline). Synthesis of the frozen RTL gives 96,134 cells, 15,529 of them registers, and the routed layout of run r7
has 109,173 placed cells. Later RTL changes need a reason from a report, a review or a failing test.

The design is about twice its estimated 50,000 instances. `KILL_SLOTS` is 2, the allowed value that comes nearest the
estimate. In run s3, on the RTL of commit d22ed19, synthesis gave 94,585, 96,557 and 97,030 cells at 2, 4 and 8
(runs/s3_kill_slots.rst). The states and exchange ports of the
2,048 handles, with the accept port, four retire ports, the sweep match and four emitters updating them in one cycle, cost
about 70,000 cells in the live-order table alone, and no allowed value of the parameter moves that.

## Release 1.0

Release 1.0 is commit 4fd3855. A clean checkout of it with an empty `build/` ran `make release` (run r8): the
flow to the hand-off views, then `signoff run signoff/bisha_ksg.toml --release` in the functional peak and in the shift
workload, then `make own-checks`.

| step | result |
|---|---|
| flow and hand-off views | built in 10 minutes, the same routed DEF, netlist and Liberty views as run r7; pin order passes |
| sign-off, functional peak, release bars | `SIGNOFF PASS`, 29 passed, `lock` and `record` included |
| sign-off, shift, release bars | `SIGNOFF PASS`, 29 passed, `lock` and `record` included |
| own checks | 8 of 8 pass |
| BIST on the routed netlist (`make bist-netlist`) | passes, 2,819 core cycles |

The record is runs/r8_release.rst. The hand-off views are built by `make views` into `build/flow/views/`, and
doc/integration.rst describes them for chip integration. Commits after 4fd3855 change only documents and run records.

## What is closed and what is open

Closed: the specification, the Murphi models, the full RTL (frozen), the self-checking testbench, coverage and mutants,
constraints for the four modes, the flow from synthesis to GDS, the hand-off views with their checks (the pin order, the group
offsets, the Liberty views against flat timing and BIST on the final netlist), and, in run r7, the whole sign-off in both
power workloads: timing in every mode at SS, TT and FF, port budgets, clocks, IR, routing, DRC, LVS and the own checks.
`signoff/pending` is empty, and the release runs pass (run r8).

Open: no sign-off item. Commits after 4fd3855 change only documents and run records.

Known weaknesses: two of 30 mutants survive (the group 1 bypass select, which only a simulation with cell delays could show,
and a decode that no reachable state uses). Hold at FF has 7.9 ps of margin. The Liberty views read the hold slack of
`tap_tms` 5.7 ps lower than flat timing at SS (the pessimistic side, while its port group agrees within 0.2 ps). The DRC deck
samples 101 of the die's 504 windows. Figures that rest on the macros' typical-only timing views and on the stated macro
powers are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make views` | synthesis, scan swap, floorplan, power grid, placement, scan stitching, clock trees, repair, routing, GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode) in `build/flow/views/` |
| `make signoff` | `make views`, then the whole sign-off in both workloads (`signoff run signoff/bisha_ksg.toml --record`, with `-D workload=shift`), then `make own-checks` |
| `make release` | `make views`, then the same two sign-off runs with `--release` (nothing may be open, and the figures must agree with `runs/signoff.csv`), then `make own-checks` |
| `make own-checks` | the checks that sign-off does not make: SLVT share, starting utilization, group offsets and the `scan_en` margins at SS and FF, four-state reset simulation, scan shift simulation through every chain |
| `make pin-order`, `make liberty-compare`, `make bist-netlist` | the south pin order against the crossbar's, the Liberty views against flat timing, BIST on the final netlist |
| `make test-own-checks`, `make test-views`, `make test-check-floorplan` | the own checks and the view checks on bad inputs |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make ci-flow`, `make equivalence`, `make early`, `make check-floorplan` | the flow through placement in every mode, its equivalence with the RTL, the early sign-off and the floorplan and chain checks |
| `make model` | the Murphi models of the kill and cancel protocol (needs the Debian package rumur, outside CI) |

`.ci/run` is what CI runs. The tools the project needs are the installed `signoff` command, OpenROAD, Verilator, KLayout and
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The documents are in `doc/` (start at doc/index.rst), and the runs and their records in `runs/`.
