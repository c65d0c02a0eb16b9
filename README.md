# BISHA-KSG

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway: one flat ASAP7 block,
`bisha_ksg`, at 1.03125 GHz with 14 SRAM macros. It checks every order against the kill flags of its firm, desk, account,
symbol and session in a fixed five-cycle pipeline, keeps the accepted orders in a 2,048-entry live-order table, and turns every
acknowledged kill into exactly one cancel for each live order under the killed node, on four credit-paced exchange ports.

![routed layout](runs/bisha_ksg_route.png)

The design is **not signed off**. The last whole sign-off run, r5 (`make signoff` on a clean checkout of commit 2c4d414),
passes every check in both power workloads but one: clock-pin slew at the typical corner. Commit 44ebb2b fixes its cause in
the clock-tree stage, and on that layout (run l6) sign-off's clocks, routing and LVS checks pass (27.2 ps worst slew), but no
whole run of it has been made yet, so `signoff/pending` is empty while the block stays unsigned.

## Targets and measured results

Figures are from run r5 (flow of commit 2c4d414) in the functional peak and shift workloads, and from its own checks, unless
the run column names another. runs/ has the table of runs and a record of each; `runs/signoff.csv` holds the figures that r5
recorded.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup in four modes at SS | 0 ps, 30 ps uncertainty, 5% OCV | +78.4 ps worst (func and bist) | r5 | met |
| hold in four modes at SS and FF | 0 ps, 8 ps uncertainty | +3.7 ps worst (FF) | r5 | met |
| input budgets (order and kill 390 ps, retire 485 ps, ring 1.6 ns) | the specification's | all ports pass, skew at port registers 18.9 ps at most (limit 48.5) | r5 | met |
| output budgets (verdict 435 ps, cancels 485 ps, ring 1.6 ns) | the specification's | all ports pass, worst output setup slack +136 ps at SS | r5 | met |
| clock-pin slew at the typical corner | 60 ps | 101.67 ps at 214 pins (r5); 27.2 ps after the fix (sign-off's clocks check alone, l6) | r5, l6 | missed in r5, met in l6, whole run to come |
| verdict latency | at most 7 cycles | 5 cycles | r5 bench | met |
| kill sweep efficiency | at least 0.70 | 0.967 (7.55 kills per 1,000 cycles, `KILL_SLOTS` 2) | r5 | met |
| static IR drop per rail, functional peak | 2.4% at measured power | VDD 1.42%, VSS 2.12% (54.5 mW) | r5 | met |
| static IR drop per rail, shift | 2.4% at measured power | VDD 0.55%, VSS 0.62% (22.8 mW) | r5 | met |
| SLVT share | at most 35% | 0.00% | r5, own check | met |
| starting utilization | 54% | 54.00% | r5, own check | met |
| outline | at most 46,600 um2, aspect 1.58 to 1.62 | 46,598 um2, 1.590 (272.21 x 171.18 um) | r5 | met |
| shift-group edges apart at their flops | at least 300 ps | 362.4 ps at FF, 688.0 ps at SS (smallest) | r5, own check | met |
| scan shift through every chain, dead cycles (DR-7) | no bit lost | 16 of 16 chains at SS and FF | r5, own check | met |
| no unknown control output after reset | 0 | 0 of 5,566 values, RTL and final netlist | r5, own check | met |
| bench on the synthesized and final netlists, BIST included | passes | 12 of 12 runs | r5 | met |
| BIST on the final netlist | passes | 2,819 core cycles, pass | l5 (same layout as r5) | met |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r5 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | r5 | met |
| routing, DRC, LVS | clean | 0 router faults, 0 DRC markers in 101 sampled windows, LVS clean | r5 | met |
| cell count | planned 50,000 | 95,894 logic cells, 110,854 placed | r5 | about twice the estimate |

## RTL freeze

The RTL is frozen as of commit 7a71aa2, the last that changed it. At 1.6:1 and 54% starting utilization the core is 270.05 x 169.02 um and the die
272.21 x 171.18 um (doc/floorplan.rst, section Outline). Synthesis gives 96,134 cells (95,894 logic cells, 15,529
registers), and the routed layout of run r5 has 110,854 placed cells. Later RTL changes need a reason from a report, a review or a failing
test.

The design is about twice its planned 50,000 instances. `KILL_SLOTS` is 2, the allowed value that comes nearest the plan:
synthesis gave 94,585, 96,557 and 97,030 cells at 2, 4 and 8 (runs/s3_kill_slots.rst). The states and exchange ports of the
2,048 handles, with the accept port, four retire ports, the sweep match and four emitters updating them in one cycle, cost
about 70,000 cells in the live-order table alone, and no allowed value of the parameter moves that.

## What is closed and what is open

Closed: the specification, the Murphi models, the full RTL (frozen), the self-checking testbench, coverage and mutants,
constraints for the four modes, the flow from synthesis to GDS and the hand-off views (with the pin order, the group offsets,
the Liberty views checked against flat timing and BIST on the final netlist), and in run r5: timing in every mode at both
corners, port budgets, IR in both workloads, routing, DRC, LVS and the own checks.

Open: the whole sign-off run of the current layout. The fix of commit 44ebb2b for r5's clock-pin slew changes the clock-tree
stage, so the layout of the current commit differs from that of r5 by 18 clock buffers. On it (run l6) sign-off's clocks,
routing and LVS checks pass (27.2 ps worst slew at TT), the own checks pass 8 of 8, and the flow reports func setup +57.7 ps
and hold +6.5 ps; a whole sign-off run of it, and then the release run (`signoff run signoff/bisha_ksg.toml --release` in both workloads), are still to be made. Two of 30 mutants
survive (the group 1 bypass select, which only a simulation with cell delays could show, and a decode that no reachable state
uses). The DRC deck samples 101 of the die's 504 windows. Figures that rest on the macros' typical-only timing views and on
the stated macro powers are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make views` | synthesis, scan swap, floorplan, power grid, placement, scan stitching, clock trees, repair, routing, GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode) in `build/flow/views/` |
| `make signoff` | `make views`, then the whole sign-off in both workloads (`signoff run signoff/bisha_ksg.toml --record`, with `-D workload=shift`), then `make own-checks` |
| `make own-checks` | the checks that sign-off does not make: SLVT share, starting utilization, group offsets and the `scan_en` margins at SS and FF, four-state reset simulation, scan shift simulation through every chain |
| `make pin-order`, `make liberty-compare`, `make bist-netlist` | the south pin order against the crossbar's, the Liberty views against flat timing, BIST on the final netlist |
| `make test-own-checks`, `make test-views`, `make test-check-floorplan` | the own checks and the view checks on bad inputs |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make ci-flow`, `make equivalence`, `make early`, `make check-floorplan` | the flow through placement in every mode, its equivalence with the RTL, the early sign-off and the floorplan and chain checks |
| `make model` | the Murphi models of the kill and cancel protocol (needs the Debian package rumur, outside CI) |

`.ci/run` is what CI runs. The tools the project needs are the installed `signoff` command, OpenROAD, Verilator, KLayout and
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The documents are in `doc/` (start at doc/index.rst), and the runs and their records in `runs/`.
