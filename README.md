# BISHA-KSG

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway: one flat ASAP7 block,
`bisha_ksg`, at 1.03125 GHz with 14 SRAM macros. It checks every order against the kill flags of its firm, desk, account,
symbol and session in a fixed five-cycle pipeline, keeps the accepted orders in a 2,048-entry live-order table, and turns every
acknowledged kill into exactly one cancel for each live order under the killed node, on four credit-paced exchange ports.

| placed | routed |
|---|---|
| ![placed layout](runs/bisha_ksg_place.png) | ![routed layout](runs/bisha_ksg_route.png) |

The placed and routed layout of run r12, built from the design inputs of commit 2c5cd66.

**The current design** is release 1.1 with the reset handshake mends of review rows DR-16 to DR-18 (doc/design_review.rst):
a TAP reset could start BIST in mid-traffic, and account writes around a core reset disagreed with ERROR bit 1. The RTL change
is commit 2c5cd66, and the later commits leave the design inputs (RTL, constraints, flow scripts) as they are. It was laid out
anew and signed off in run r12: `SIGNOFF PASS` in the functional peak at 40.1 mW and in the shift workload at 13.2 mW, with
setup at +81.0 ps and hold at +9.2 ps, the own checks 9 of 9 (the handshake runs among them), and BIST on the final netlist
passes. It has not been released: no `--release` run has been made of it.

**Release 1.1** is commit 251b219, signed off and released (run r11, section "Release 1.1" below). It has the three faults
of DR-16 to DR-18, which the handshake runs show on its RTL. **Release 1.0** is commit 4fd3855 (runs r7 and r8), and stays
buildable from that commit.

## Targets and measured results

Figures of the current design are from run r12 (the flow and views of `make views` in the project's checkout, then `signoff
run signoff/bisha_ksg.toml --record` in both workloads on a clean clone beside it at commit 3d9e8fa (peak), brought to ba59328
for the shift run, the own checks, BIST on the final netlist and the Liberty comparison; runs/r12_handshake_mends.rst).
Release 1.1's are from run r11. runs/ has the table of runs and a record of each.

| target | limit | current design (r12) | release 1.1 (r11) | state |
|---|---|---|---|---|
| power, functional peak | at most 42.0 mW (goal of release 1.1) | 40.1 mW (macros 29.3 at their stated power) | 40.2 mW | met |
| power, shift workload | none | 13.2 mW | 13.2 mW | |
| setup in four modes at SS | 0 ps, and release 1.0's +56.1 ps kept | +81.0 ps (func and bist) | +70.4 ps | met |
| hold in four modes at SS and FF | 0 ps, and release 1.0's +7.9 ps kept | +9.2 ps (FF) | +10.2 ps | met |
| port budgets | the specification's | all pass, skew at port registers 42.0 ps at most (limit 48.5) | 29.2 ps | met |
| clock-pin slew at the typical corner | 60 ps | 38.9 ps, no pin over | 36.0 ps | met |
| static IR drop per rail, functional peak | 2.4% at measured power | VDD 1.30%, VSS 1.99% | 1.33%, 2.00% | met |
| static IR drop per rail, shift | 2.4% at measured power | VDD 0.41%, VSS 0.50% | 0.45%, 0.53% | met |
| verdict latency | at most 7 cycles | 5 cycles | 5 | met |
| kill sweep efficiency | at least 0.70 | 0.967 (7.55 kills per 1,000 cycles, `KILL_SLOTS` 2) | 0.967 | met |
| starting utilization | 54% within half a point | 54.00% | 54.06% | met |
| outline, pins and bumps | those of release 1.0 | unchanged, 46,598 um2 | unchanged | met |
| shift-group edges apart at their flops | at least 300 ps | 308.9 ps at FF, 612.7 ps at SS (smallest) | 329.5 ps, 646.7 ps | met, 8.9 ps to spare at FF |
| scan shift through every chain, dead cycles (DR-7) | no bit lost | 16 of 16 chains at SS and FF | 16 of 16 | met |
| no unknown control output after reset | 0 | 0 of 5,566 values, RTL and final netlist | 0 | met |
| resets against the handshakes (DR-16 to DR-18) | no fault | 4 of 4 handshake runs pass; all 4 fail on release 1.1's RTL | fail | met |
| SLVT share | at most 35% | 0.00% | 0.00% | met |
| bench on the synthesized and final netlists | passes | 12 of 12 runs, from three random starts and all ones | 12 of 12 | met |
| BIST on the final netlist | passes | 2,819 core cycles | 2,819 | met |
| Liberty views against flat timing | a few ps a port group | within 0.7 ps a port group, 1.3 ps at one port | 1.2 ps | met |
| coverage | 90% of lines and branches | 99.8% and 99.8% | 99.8%, 99.8% | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 16 of 20 with the release 1.0 testbench alone, as a release counts; 28 of 30 and 19 of 20 with the extra bench | 26 of 30, 17 of 20 | met |
| equivalence of each gated unit with release 1.0 | equal | 16 of 16 units, release 1.0 given the same mends | 16 of 16 | met |
| routing, DRC, LVS | clean | 0 router faults, DRC and LVS pass | clean | met |
| cell count | estimated 50,000 | 95,436 synthesized (sign-off's `synth_cells` counts 95,422), 111,563 placed | 95,938, 113,047 | about twice the estimate |

## RTL freeze

The RTL of release 1.1 is frozen as of commit 66a81e0. It adds the 176 clock gates (doc/specification.rst, section "Clock
gating") to release 1.0's RTL, which was frozen as of commit 7a71aa2, and keeps release 1.0's outline, pins and bumps
(doc/floorplan.rst, section Outline). Synthesis of the frozen RTL gives 95,938 cells, 15,529 of them registers, and the routed
layout of run r9 has 113,047 placed cells. Later RTL changes need a reason from a report, a review or a failing test.

Commit 2c5cd66 is such a change: the handshake runs of `make handshake-checks` fail on the frozen RTL (rows DR-16 to DR-18).
It changes the TAP, the BIST controller, the counters and the ring node, and nothing else. Synthesis of its RTL gives 95,436
cells, 15,526 of them registers, and the routed layout of run r12 has 111,563 placed cells.

The design is about twice its estimated 50,000 instances. `KILL_SLOTS` is 2, the allowed value that comes nearest the
estimate. In run s3, on the RTL of commit d22ed19, synthesis gave 94,585, 96,557 and 97,030 cells at 2, 4 and 8
(runs/s3_kill_slots.rst). The states and exchange ports of the
2,048 handles, with the accept port, four retire ports, the sweep match and four emitters updating them in one cycle, cost
about 70,000 cells in the live-order table alone, and no allowed value of the parameter moves that.

## The current design

The current design is built by `make signoff` on a clean checkout: the flow to the hand-off views, then `signoff run
signoff/bisha_ksg.toml --record` in the functional peak and in the shift workload, then `make own-checks`. Run r12 made the
same steps by hand, in order, on the design inputs of 2c5cd66 (runs/r12_handshake_mends.rst). No ECO script, patch or metal
change of an earlier layout is left over: the flow's own ECO stage (`flow/eco.tcl`, low-threshold swaps on late paths) is
part of every layout run.

| step | result (run r12) |
|---|---|
| flow and hand-off views | built in 16 minutes; routing with 0 violations, pin order passes |
| sign-off, functional peak, `--record` | `SIGNOFF PASS`, 28 passed, `lock` included, 40.1 mW, 102 minutes |
| sign-off, shift, `--record` | `SIGNOFF PASS`, 28 passed, `lock` included, 13.2 mW, 99 minutes |
| own checks | 9 of 9 pass, the four handshake runs among them |
| BIST on the routed netlist (`make bist-netlist`) | passes, 2,819 core cycles |
| Liberty views against flat timing (`make liberty-compare`) | 0 faults at 5 ps, 1.3 ps at most at one port |

`runs/signoff.csv` holds run r12's figures, so a `--release` run of this design would be held to them.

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

Release 1.1 is commit 251b219, and it has the faults of DR-16 to DR-18. To build it, check it out in a clean clone with an
empty `build/` and run `make release`, which repeats run r11: the flow to the hand-off views, then `signoff run
signoff/bisha_ksg.toml --release` in the functional peak and in the shift workload, then `make own-checks`. Its
`runs/signoff.csv` is the one of that commit.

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

Closed for the current design: the reset handshake mends (DR-16 to DR-18) in the RTL, the four handshake runs that fail on
release 1.1's RTL and pass on the mended one (`make handshake-checks`, an own check and a CI step), the extra bench's
`bist_reset` run for the mutant that the mend brought (control 102, caught), the gating proofs against release 1.0 given the
same mends, a new layout (run r12) and its sign-off: `SIGNOFF PASS` in both workloads with `--record` (`runs/signoff.csv`),
`lock` included, then the own checks 9 of 9, BIST on the routed netlist and the Liberty views against flat timing.
`signoff/pending` has no row; its comments list the three mutants that no test kills.

Open: no `--release` run of the current design has been made, so it is signed off but not released.

Known weaknesses: at FF the shift edges of groups 2 and 3 are 308.9 ps apart, 8.9 ps over the 300 ps asked (29.5 ps on
release 1.1's layout). Port skew at the registers is 42.0 ps at SS against 48.5 (29.2 ps on release 1.1's layout). The handshake
runs cover the account write and the BIST start; the snapshot handshake has the same mend but no run can see its fault at the
ports, they run in the four-state simulator only, and their random resolution covers only a change just before an edge. The
locked testbench's `mbist_start` can take a waiting release's low readies for the BIST start; no recorded run meets this. With
the release 1.0 testbench alone, which is what counts at a release, the mutants check catches 26 of 30, exactly its bar, and
16 of 20 in control logic. Survivors 5 (the BIST status gate missing its main compares) and 12 (a desk flag never set), and
control survivors 93, 102 and 110, are caught by the extra bench, which a release does not count. Survivors 9 (the group 1
bypass select) and 21 (a completion end during initialization) and control survivor 106 (a counter bit that only 2^31 events
reach) are killed by no test; a proof answers 21. In eight gates (the kill manager's queue, record and account-write gates,
the counters' account gate and the four slot gates of the cancel ports) the reset term of the enable drives no register, so a
mutant that drops it changes nothing. The DRC deck samples 101 of the die's 504 windows. Figures that rest on the macros'
typical-only timing views and on the stated macro powers are estimates. Sign-off's shift-mode audit of the constraints took
87 to 128 minutes a workload in runs r9 to r11; `patience = 4` gives it 240.

## Using the repository

| command | what it does |
|---|---|
| `make views` | synthesis, scan swap, floorplan, power grid, placement, scan stitching, clock trees, repair, routing, GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode) in `build/flow/views/` |
| `make signoff` | `make views`, then the whole sign-off in both workloads (`signoff run signoff/bisha_ksg.toml --record`, with `-D workload=shift`), then `make own-checks` |
| `make release` | `make views`, then the same two sign-off runs with `--release` (nothing may be open, and the figures must agree with `runs/signoff.csv`), then `make own-checks` |
| `make own-checks` | the checks that sign-off does not make: SLVT share, starting utilization, group offsets and the `scan_en` margins at SS and FF, four-state reset simulation, scan shift simulation through every chain, the handshake runs |
| `make handshake-checks` | resets of one clock domain against the handshakes of another, with wire delays into the synchronizers (`tests/test_handshake.py` runs them on release 1.1's RTL, where they must fail) |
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
