# BISHA-KSG

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway: one flat ASAP7 block,
`bisha_ksg`, at 1.03125 GHz with 14 SRAM macros. It checks every order against the kill flags of its firm, desk, account,
symbol and session in a fixed five-cycle pipeline, keeps the accepted orders in a 2,048-entry live-order table, and turns every
acknowledged kill into exactly one cancel for each live order under the killed node, on four credit-paced exchange ports.

![placed layout](runs/bisha_ksg_place.png)

The design is **not signed off**. The flow ends at placement; clock tree, routing, GDS and a whole sign-off run are the next work.

## Targets and measured results

Figures are from commit 4fc871e (testbench runs in Verilator on the RTL; synthesis and placement from the flow's run p1 on the
integrated RTL before the retire-lookup change, so the cell count below is high by about 7,000).

| target | limit | measured | state |
|---|---|---|---|
| verdict latency | at most 7 cycles | 5 cycles (`+test=workload`) | met |
| kill sweep efficiency | at least 0.70 | 0.98 (15.33 kills per 1,000 cycles, `KILL_SLOTS` 4) | met |
| cell count | planned 50,000 | 104,078 cells, 15,603 registers after synthesis | 2.1 times the estimate, see below |
| setup in four modes at SS, hold at SS and FF | 0 ps | placement only, ideal clocks | open |
| static IR drop per rail | 2.4% at measured power | estimate only (doc/floorplan.rst) | open |
| SLVT share | at most 35% | not measured | open |
| shift-group edges 300 ps apart | at least 300 ps | delay lines sized from a pre-layout estimate | open |
| BIST in final-netlist simulation | passes | passes in RTL simulation (`+test=bist`) | open on netlists |

The design is off its cell estimate with `KILL_SLOTS` at the planned 4: the handle states and exchange ports of 2,048 orders
(8,192 flops), with four retire ports, the accept port, four emitters and the sweep match all updating them, cost about 70,000
cells in the live-order table alone. `KILL_SLOTS` moves the count by only a few thousand cells.

## What is closed and what is open

Closed: the specification (doc/), the full RTL of every unit, the self-checking testbench with 9 of its 12 runs passing,
constraints for the four modes, and the flow through placement.

Open, each listed in `signoff/pending`: three testbench runs (`reset_core`, `reset_ring`, `reuse`), mutants and
coverage, clock tree, routing, GDS, the whole sign-off run and the project's own scripts (scan shift simulation, four-state reset
check, group offsets, SLVT share).

## Using the repository

- `make signoff-bench` runs the sign-off command's lock, design and bench checks.
- `make place` runs synthesis, scan flop swap, floorplan, power grid and placement; `make ci-flow` checks every mode on it.
- `make model` runs the Murphi models of the kill and cancel protocol (needs rumur, outside CI).
- `.ci/run` is what CI runs.

The tools the project needs are the installed `signoff` command, OpenROAD, Verilator, KLayout and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
