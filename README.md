# BISHA-KSG

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway: one flat ASAP7 block,
`bisha_ksg`, at 1.03125 GHz with 14 SRAM macros. It checks every order against the kill flags of its firm, desk, account,
symbol and session in a fixed five-cycle pipeline, keeps the accepted orders in a 2,048-entry live-order table, and turns every
acknowledged kill into exactly one cancel for each live order under the killed node, on four credit-paced exchange ports.

| placed | routed |
|---|---|
| ![placed layout](runs/bisha_ksg_place.png) | ![routed layout](runs/bisha_ksg_route.png) |

The placed and routed layout of release 1.1 (runs r9, r10 and r11, the same routed DEF from commits f92b5cb, 98e5926 and
251b219).

**Release 1.1** is commit 251b219, signed off and released. It puts 176 clock gates in front of the registers that hold in
the functional peak and sizes the clock trees to their loads, for at most 42.0 mW in the functional peak with every target of
release 1.0 kept. `make release` on a clean checkout of 251b219 (run r11) gives `SIGNOFF PASS` under the release bars in the
functional peak at 40.2 mW and in the shift workload at 13.2 mW, with setup at +70.4 ps and hold at +10.2 ps, and the own
checks pass 8 of 8 (section "Release 1.1" below).

**Release 1.0** is commit 4fd3855, signed off and released (runs r7 and r8, section "Release 1.0" below), and stays
buildable from that commit.

## Targets and measured results

Figures of release 1.1 are from run r11 (`make release` on a clean checkout of commit 251b219, both workloads, own checks)
unless the run column names another. r11 built the same routed DEF as r9 (commit f92b5cb, whose record holds the power split
and the trees) and r10 (`make signoff` on commit 98e5926, which recorded `runs/signoff.csv` in both workloads), and its figures
equal r10's. Release 1.0's are from run r7. runs/ has the table of runs and a record of each.

| target | limit | release 1.1 | run | release 1.0 (r7) | state |
|---|---|---|---|---|---|
| power, functional peak | at most 42.0 mW (goal of release 1.1) | 40.2 mW (macros 29.4 at their stated power) | r11 | 54.4 mW | met |
| power, shift workload | none | 13.2 mW | r11 | 22.7 mW | |
| setup in four modes at SS | 0 ps, and release 1.0's +56.1 ps kept | +70.4 ps (func and bist) | r11 | +56.1 ps | met |
| hold in four modes at SS and FF | 0 ps, and release 1.0's +7.9 ps kept | +10.2 ps (FF) | r11 | +7.9 ps | met |
| port budgets | the specification's | all pass, skew at port registers 29.2 ps at most (limit 48.5) | r11 | 25.6 ps | met |
| clock-pin slew at the typical corner | 60 ps | 36.0 ps, no pin over | r11 | 27.9 ps | met |
| static IR drop per rail, functional peak | 2.4% at measured power | VDD 1.33%, VSS 2.00% | r11 | 1.44%, 2.16% | met |
| static IR drop per rail, shift | 2.4% at measured power | VDD 0.45%, VSS 0.53% | r11 | 0.68%, 0.64% | met |
| verdict latency | at most 7 cycles | 5 cycles | r11 bench | 5 | met |
| kill sweep efficiency | at least 0.70 | 0.967 (7.55 kills per 1,000 cycles, `KILL_SLOTS` 2) | r11 | 0.967 | met |
| starting utilization | 54% within half a point | 54.06% | r11, own check | 54.00% | met |
| outline, pins and bumps | those of release 1.0 | unchanged, 46,598 um2 | r11 | 46,598 um2 | met |
| shift-group edges apart at their flops | at least 300 ps | 329.5 ps at FF, 646.7 ps at SS (smallest) | r11, own check | 355.4 ps | met |
| scan shift through every chain, dead cycles (DR-7) | no bit lost | 16 of 16 chains at SS and FF | r11, own check | 16 of 16 | met |
| no unknown control output after reset | 0 | 0 of 5,566 values, RTL and final netlist | r11, own check | 0 | met |
| SLVT share | at most 35% | 0.00% | r11, own check | 0.00% | met |
| bench on the synthesized and final netlists | passes | 12 of 12 runs, from three random starts and all ones | r11 | 12 of 12 | met |
| BIST on the final netlist | passes | 2,819 core cycles | r11 | 2,819 | met |
| Liberty views against flat timing | a few ps a port group | within 1.2 ps at SS and FF | r11 | 0.8 ps | met |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r11 | 99.8%, 99.8% | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 with the release 1.0 testbench alone, as a release counts; 28 of 30 and 19 of 20 with the extra bench (r10) | r11 | 28 of 30, 20 of 20 | met |
| equivalence of each gated unit with release 1.0 | equal | 16 of 16 units | g1 | | met |
| routing, DRC, LVS | clean | 0 router faults, DRC and LVS pass | r11 | clean | met |
| cell count | estimated 50,000 | 95,938 synthesized (sign-off's `synth_cells` counts 95,924), 113,047 placed | r11 | 96,134, 109,173 | about twice the estimate |

## RTL freeze

The RTL of release 1.1 is frozen as of commit 66a81e0. It adds the 176 clock gates (doc/specification.rst, section "Clock
gating") to release 1.0's RTL, which was frozen as of commit 7a71aa2, and keeps release 1.0's outline, pins and bumps
(doc/floorplan.rst, section Outline). Synthesis of the frozen RTL gives 95,938 cells, 15,529 of them registers, and the routed
layout of run r9 has 113,047 placed cells. Later RTL changes need a reason from a report, a review or a failing test.

The design is about twice its estimated 50,000 instances. `KILL_SLOTS` is 2, the allowed value that comes nearest the
estimate. In run s3, on the RTL of commit d22ed19, synthesis gave 94,585, 96,557 and 97,030 cells at 2, 4 and 8
(runs/s3_kill_slots.rst). The states and exchange ports of the
2,048 handles, with the accept port, four retire ports, the sweep match and four emitters updating them in one cycle, cost
about 70,000 cells in the live-order table alone, and no allowed value of the parameter moves that.

## Release 1.1

Release 1.1 gates the registers that hold in the functional peak: the handle states of the eight live-order banks, one gate
per 16 rows, the desk, firm and session flags, one gate per 32, and register groups of the counters, kill manager, cancel
ports and BIST controller. Every gate is an `ICGx1` with its test enable on `scan_en`, and every register under a shared gate
keeps its own write select. The clock trees are built through the gates, from BUFx4 up, and an ECO stage after routing
swaps cells on the late paths to low threshold. Its checks before layout (runs g1 and g2): each gated unit equals its release
1.0 RTL with the gates folded into load enables (`make gate-equiv`), gate-open assertions bound into all twelve testbench runs
(`make gate-checks`), a counter wrap bench of 70,000 orders (`make counter-wrap`), proofs behind the surviving mutants
(`make gate-proofs`), and a port-level extra bench (`verif/ksg_extra_tb.sv`). The release 1.0 testbench in `tb/` is
unchanged.

Release 1.1 is commit 251b219. To build it, check it out in a clean clone with an empty `build/` and run `make release`,
which repeats run r11: the flow to the hand-off views, then `signoff run signoff/bisha_ksg.toml --release` in the functional
peak and in the shift workload, then `make own-checks`. The commits after 251b219 change documents, run records and comment
lines of `signoff/pending` only.

| step | result (run r11) |
|---|---|
| flow and hand-off views | built in 21 minutes, the same DEF at every stage as runs r9 and r10; pin order passes |
| sign-off, functional peak, release bars | `SIGNOFF PASS`, 29 passed, `lock` and `record` included, 40.2 mW, 144 minutes |
| sign-off, shift, release bars | `SIGNOFF PASS`, 29 passed, `lock` and `record` included, 13.2 mW, 117 minutes |
| own checks | 8 of 8 pass |
| BIST on the routed netlist (`make bist-netlist`), after the release runs | passes, 2,819 core cycles |

The record is runs/r11_release.rst. `make release` took 4 hours 48 minutes in r11 on a 15-core machine, most of it in
sign-off's single-thread audit of the shift-mode constraints (87 to 128 minutes a workload in runs r10 and r11).

## Release 1.0

Release 1.0 is commit 4fd3855. To build it, check it out (`git checkout 4fd3855`) in a clean clone with an empty `build/`
and run `make release`, which repeats run r8: the flow to the hand-off views, then
`signoff run signoff/bisha_ksg.toml --release` in the functional peak and in the shift workload, then `make own-checks`.

| step | result |
|---|---|
| flow and hand-off views | built in 10 minutes, the same routed DEF, netlist and Liberty views as run r7; pin order passes |
| sign-off, functional peak, release bars | `SIGNOFF PASS`, 29 passed, `lock` and `record` included |
| sign-off, shift, release bars | `SIGNOFF PASS`, 29 passed, `lock` and `record` included |
| own checks | 8 of 8 pass |
| BIST on the routed netlist (`make bist-netlist`) | passes, 2,819 core cycles |

The record is runs/r8_release.rst. The hand-off views are built by `make views` into `build/flow/views/`, and
doc/integration.rst describes them for chip integration.

## What is closed and what is open

Closed for release 1.1: everything the release asks. The RTL with its gates (frozen), the gating checks (equivalence,
gate-open assertions, counter wrap, proofs), the specification of the gates, review rows DR-11 to DR-15, the flow with the
gated trees and the ECO stage, run r10's `make signoff` on a clean checkout with `--record` (`runs/signoff.csv`), and run
r11's `make release` on a clean checkout of 251b219: `SIGNOFF PASS` under the release bars in both workloads (29 passed
each, `lock` and `record` included): timing in every mode at SS, TT and FF, port budgets, clocks, IR, power (40.2 mW against
the goal of 42.0 in the peak, 13.2 mW in shift), routing, DRC, LVS, equivalence, gate-level simulation, coverage and
mutants, then the own checks, 8 of 8. BIST on the routed netlist and the Liberty views against flat timing pass on r11's
layout, after the release runs. `signoff/pending` has no row; its comments list the three mutants that no test kills.

Open: nothing for release 1.1.

Known weaknesses: sign-off's shift-mode audit of the constraints took 96 minutes in r9, 128 and 111 minutes in r10 and 108
and 87 minutes in r11 on the same layout (70 on release 1.0's); `patience = 4` gives it 240. With the release 1.0
testbench alone, which is what counts at a release, the mutants check catches 26 of 30, exactly its bar, and 17 of 20 in
control logic. Survivors 12 (a desk flag never set) and 28 (the BIST status gate missing half its compares), and control
survivors 94 and 109, are caught by the extra bench, which a release does not count. Survivors 9 (the group 1 bypass select)
and 21 (a completion end during initialization) and control survivor 105 (a counter bit that only 2^31 events reach) are
killed by no test; a proof answers 21, and `signoff/pending` lists the three as comments. In eight gates (the kill
manager's queue, record and account-write gates, the counters' account gate and the four slot gates of the cancel ports)
the reset term of the enable drives no register, so a mutant that drops it changes nothing. The DRC deck samples 101 of the
die's 504 windows. Figures that rest on the macros' typical-only timing views and on the stated macro powers are estimates.
The hold slack of `tap_tms` that release 1.0's Liberty views read 5.7 ps low at SS is 0.1 ps from flat timing on release
1.1's views (runs r10 and r11).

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
| `make gate-equiv`, `make gate-checks`, `make counter-wrap`, `make gate-proofs` | release 1.1's gating checks: each gated unit against release 1.0, the gate-open assertions in all twelve testbench runs, the counter wrap bench and the proofs behind the surviving mutants; `make test-gate-equiv`, `make test-gate-checks`, `make test-counter-wrap` and `make test-gate-proofs` run them on bad inputs |
| `make picture`, `make picture-route` | the placed and routed pictures in `runs/` |
| `make model` | the Murphi models of the kill and cancel protocol (needs the Debian package rumur, outside CI) |

`.ci/run` is what CI runs. The tools the project needs are the installed `signoff` command, OpenROAD, Verilator, KLayout,
Yosys with sby and yices (the gate proofs), ImageMagick's `convert` (the placed picture) and
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The documents are in `doc/` (start at doc/index.rst), and the runs and their records in `runs/`.
