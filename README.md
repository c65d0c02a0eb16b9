# BISHA-KSG

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway: one flat ASAP7 block,
`bisha_ksg`, at 1.03125 GHz with 14 SRAM macros. It checks every order against the kill flags of its firm, desk, account,
symbol and session in a fixed five-cycle pipeline, keeps the accepted orders in a 2,048-entry live-order table, and turns every
acknowledged kill into exactly one cancel for each live order under the killed node, on four credit-paced exchange ports.

| placed | routed |
|---|---|
| ![placed layout](runs/bisha_ksg_place.png) | ![routed layout](runs/bisha_ksg_route.png) |

The placed and routed layout of runs r9 and r10 (release 1.1, the same routed DEF from commits f92b5cb and 98e5926).

**Release 1.1** puts 176 clock gates in front of the registers that hold in the functional peak and sizes the clock trees to
their loads. Its target is at most 42.0 mW in the functional peak, with every target of release 1.0 kept. `make signoff` on a
clean checkout of commit 98e5926 (run r10) gives `SIGNOFF PASS` in the functional peak at 40.2 mW and in the shift
workload at 13.2 mW, with setup at +70.4 ps and hold at +10.2 ps, and the own checks pass 8 of 8. `make release` on the
commit that holds r10's `runs/signoff.csv` is still to come, so release 1.1 is not yet released (section "What is closed and
what is open").

**Release 1.0** is commit 4fd3855, signed off and released (runs r7 and r8, section "Release 1.0" below).

## Targets and measured results

Figures of release 1.1 are from run r10 (`make signoff` on a clean checkout of commit 98e5926, both workloads, own checks)
and its record, unless the run column names another. r10 built the same routed DEF as r9 (commit f92b5cb), whose record
holds the power split and the trees. Release 1.0's are from run r7. runs/ has the table of runs and a record of each.
`runs/signoff.csv` is the file that r10 recorded in both workloads.

| target | limit | release 1.1 | run | release 1.0 (r7) | state |
|---|---|---|---|---|---|
| power, functional peak | at most 42.0 mW (goal of release 1.1) | 40.2 mW (macros 29.4 at their stated power) | r10 | 54.4 mW | met |
| power, shift workload | none | 13.2 mW | r10 | 22.7 mW | |
| setup in four modes at SS | 0 ps, and release 1.0's +56.1 ps kept | +70.4 ps (func and bist) | r10 | +56.1 ps | met |
| hold in four modes at SS and FF | 0 ps, and release 1.0's +7.9 ps kept | +10.2 ps (FF) | r10 | +7.9 ps | met |
| port budgets | the specification's | all pass, skew at port registers 29.2 ps at most (limit 48.5) | r10 | 25.6 ps | met |
| clock-pin slew at the typical corner | 60 ps | 36.0 ps, no pin over | r10 | 27.9 ps | met |
| static IR drop per rail, functional peak | 2.4% at measured power | VDD 1.33%, VSS 2.00% | r10 | 1.44%, 2.16% | met |
| static IR drop per rail, shift | 2.4% at measured power | VDD 0.45%, VSS 0.53% | r10 | 0.68%, 0.64% | met |
| verdict latency | at most 7 cycles | 5 cycles | r10 bench | 5 | met |
| kill sweep efficiency | at least 0.70 | 0.967 (7.55 kills per 1,000 cycles, `KILL_SLOTS` 2) | r10 | 0.967 | met |
| starting utilization | 54% within half a point | 54.06% | r10, own check | 54.00% | met |
| outline, pins and bumps | those of release 1.0 | unchanged, 46,598 um2 | r10 | 46,598 um2 | met |
| shift-group edges apart at their flops | at least 300 ps | 329.5 ps at FF, 646.7 ps at SS (smallest) | r10, own check | 355.4 ps | met |
| scan shift through every chain, dead cycles (DR-7) | no bit lost | 16 of 16 chains at SS and FF | r10, own check | 16 of 16 | met |
| no unknown control output after reset | 0 | 0 of 5,566 values, RTL and final netlist | r10, own check | 0 | met |
| SLVT share | at most 35% | 0.00% | r10, own check | 0.00% | met |
| bench on the synthesized and final netlists | passes | 12 of 12 runs, from three random starts and all ones | r10 | 12 of 12 | met |
| BIST on the final netlist | passes | 2,819 core cycles | r10 | 2,819 | met |
| Liberty views against flat timing | a few ps a port group | within 1.2 ps at SS and FF | r10 | 0.8 ps | met |
| coverage | 90% of lines and branches | 99.8% and 99.8% | r10 | 99.8%, 99.8% | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 (26 with the release 1.0 testbench alone), 19 of 20 (17) | r10 | 28 of 30, 20 of 20 | met |
| equivalence of each gated unit with release 1.0 | equal | 16 of 16 units | g1 | | met |
| routing, DRC, LVS | clean | 0 router faults, DRC and LVS pass | r10 | clean | met |
| cell count | estimated 50,000 | 95,938 synthesized, 113,047 placed | r10 | 96,134, 109,173 | about twice the estimate |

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

Closed for release 1.1: the RTL with its gates (frozen), the gating checks (equivalence, gate-open assertions, counter wrap,
proofs), the specification of the gates, review rows DR-11 to DR-15, the flow with the gated trees and the ECO stage, and run
r10's `make signoff` on a clean checkout in both workloads (`SIGNOFF PASS`, 28 passed each, the lock compared): timing in
every mode at SS, TT and FF, port budgets, clocks, IR, power (40.2 mW against the goal of 42.0 in the peak, 13.2 mW in
shift), routing, DRC, LVS, equivalence, gate-level simulation, coverage and mutants, then the own checks, 8 of 8.
`runs/signoff.csv` is r10's. BIST on the routed netlist and the Liberty views against flat timing pass on r10's layout.
`signoff/pending` is empty.

Open:

- `make release` on a clean checkout of the commit that holds r10's `runs/signoff.csv`: the same two runs under the release
  bars, where the figures must agree with that file, then the own checks. It takes about six hours at the audit times of
  r10.

Known weaknesses: sign-off's shift-mode audit of the constraints took 96 minutes in r9 and 128 minutes in r10 on the same
layout (70 on release 1.0's); `patience = 4` gives it 240. With the release 1.0 testbench alone, which is what counts at a
release, the mutants check catches 26 of 30, exactly its bar. Survivors 9 (the group 1 bypass select) and 21 (a completion
end during initialization) can't be seen at the ports; proofs answer 21 and the bank gate held open. In eight gates (the kill
manager's queue, record and account-write gates, the counters' account gate and the four slot gates of the cancel ports) the
reset term of the enable drives no register, so a mutant that drops it changes nothing. The Liberty views read the hold slack
of `tap_tms` lower than flat timing at SS in release 1.0 (not re-read for 1.1). The DRC deck samples 101 of the die's 504
windows. Figures that rest on the macros' typical-only timing views and on the stated macro powers are estimates.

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
