Run r9: the first whole sign-off of release 1.1
===============================================

``make signoff`` ran on a clean checkout of commit f92b5cb with an empty ``build/``, from 23:58 UTC: the flow to the hand-off
views (eight threads), then ``signoff run signoff/bisha_ksg.toml -j 4 --record`` in the functional peak and then in the shift
workload. The flow and views took 22 minutes and the peak run 134 minutes (it passed at 02:34). The shift workload's run
started after it and had not ended when this record was written, so its figures here come from a separate run of its power
and IR checks. The ECO stage swapped 114 cells to low threshold and took the flow's setup from +35.4 to +60.2 ps (run l8's
record and doc/floorplan.rst give the cause).

Result
------

Functional peak: ``SIGNOFF PASS bisha_ksg-peak: 27 passed`` (not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record). The goal of at most 42.0 mW is met with 40.18 mW. Times of the checks (s): size 56, placement 92, structure 102,
design 132, lvs 464, grid 807, equiv 859, crossings 874, rtl 1,264, power 2,032, routing 2,181, coverage 2,202, parasitics
2,292, electrical 2,293, slack 2,299, corners 2,299, macros 2,400, ir 2,408, bench 2,580, gatesim 3,247, drc 4,451, mutants
4,994, and constrained, exceptions, clocks and sdc at 8,042.

The last four wait for the shift-mode audit of the constraints at SS, which times every port twice in a session of its own
on one thread. It took 96 minutes here (00:58 to 02:34 UTC, the times of its command and log files), against about 70 on
release 1.0's layout (runs/a1_shift_audit.rst), since the search from each port recomputes the group clocks behind the delay
lines, which now reach 11,000 more flops through the 176 gates. That is four fifths of the two hours that ``patience = 2``
gives it. ``--record`` wrote the peak figures to ``runs/signoff.csv``, whose shift rows are still release 1.0's until the
shift workload's run is recorded.

Shift workload: the power and IR checks alone (``signoff run signoff/bisha_ksg.toml -D workload=shift --only power,ir`` on
r9's layout) passed, 13.23 mW, IR 0.45% (VDD) and 0.53% (VSS). The whole shift run is still to come.

Figures against release 1.0
---------------------------

Release 1.0's figures are those of run r7 (the same routed DEF as release run r8). The shift workload's power and IR come from
``signoff run -D workload=shift --only power,ir`` on r9's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r7)
     - release 1.1 (r9)
   * - power, functional peak
     - 54.4 mW
     - 40.18 mW (goal at most 42.0)
   * - registers (15,529)
     - 15.1 mW
     - 4.66 mW
   * - clock tree (buffers, clock muxes, delay lines, macro clock buffers)
     - 7.8 mW
     - 3.79 mW
   * - clock gates (176)
     - none
     - 0.06 mW
   * - combinational cells, hold buffers included
     - 1.8 mW
     - 2.33 mW (hold buffers 0.18)
   * - macros, at their stated power
     - 29.3 mW
     - 29.35 mW
   * - power, shift workload
     - 22.7 mW
     - 13.2 mW (registers 5.18, clock tree 3.54, combinational and hold 2.62, clock gates 0.08, macros 1.81)
   * - static IR drop, peak (VDD, VSS)
     - 1.44%, 2.16%
     - 1.33%, 2.00%
   * - static IR drop, shift (VDD, VSS)
     - 0.68%, 0.64%
     - 0.45%, 0.53%
   * - setup, worst of four modes at SS
     - +56.1 ps
     - +70.4 ps (func and bist)
   * - hold, worst of four modes at FF
     - +7.9 ps
     - +10.2 ps (every mode)
   * - synthesized cells
     - 96,134
     - 95,938
   * - placed cells (flow count, taps and fill aside)
     - 109,173
     - 113,047 (14,869 low threshold, no SLVT)
   * - hold buffers
     - about 2,670
     - 5,989
   * - die
     - 46,598 um2, 272.21 x 171.18 um
     - the same outline, pins and bumps
   * - starting utilization
     - 54.00%
     - 54.06%
   * - clock gates, gated register bits
     - 0, 0
     - 176, 11,046
   * - mutants, all and control (release 1.0 testbench alone)
     - 28 of 30, 20 of 20
     - 28 of 30 and 1 proved equivalent, 19 of 20 (26 of 30 and 17 of 20)

The power split comes from ``scripts/power_classes.py`` on the run's ``power/instances.tsv``. Release 1.0's split is the one
that its own power report gave, with the hold buffers among the combinational cells.

The trees
---------

From the flow's final report (``build/flow/reports/final_clocks.txt``), clock arrival at the register clock pins in func mode:

.. list-table::
   :header-rows: 1

   * - group
     - SS, earliest to latest (ps)
     - SS skew
     - FF, earliest to latest (ps)
     - FF skew
   * - 0
     - 346.0 to 436.7
     - 90.7
     - 188.2 to 234.3
     - 46.1
   * - 1
     - 371.8 to 466.2
     - 94.4
     - 198.3 to 244.8
     - 46.5
   * - 2
     - 336.8 to 420.9
     - 84.2
     - 184.0 to 230.9
     - 47.0
   * - 3
     - 373.9 to 462.7
     - 88.8
     - 204.8 to 253.6
     - 48.9

Release 1.0's groups spread 75 to 80 ps at SS. The gates' clock pins see the edge a gated branch earlier than their flops,
and the enables of the bank gates are the closest paths before the ECO. Sign-off's clocks check passed 59 of 59 items in the peak run,
clock-pin slew at TT included (limit 60 ps).

The flow's timing against sign-off's
-------------------------------------

The flow read +60.2 ps where sign-off reads +70.4 ps, on the same routed layout. On sign-off's worst path
(``u_live_table.fetch_row_q[2]`` to ``u_cancel_port3.slot_owed_q[1][3]``) the flow's own timing session gives +62.6 ps with
its own extraction and +70.2 ps with sign-off's parasitics (``parasitics/SS.spef``), against sign-off's +70.4 ps. Every
stage of the path is 0.5 to 1.5% slower with the flow's extraction, clock and data alike. So the timers agree within 0.2 ps,
and the gap is the flow's extraction, which reads the wires heavier than sign-off's. On run s55m45 of run l8's trials it was
4.2 ps (51.8 against 56.0 in the flow's session). The flow's figures are therefore on the safe side, by 4 to 10 ps.

With sign-off's parasitics the flow's session reads its own worst path as ``ord_out_data[3]`` at +56.0 ps: the output delay
of the SDC against the port budget's reference pin. Sign-off times the ports against its own budgets, and all pass (slack
check, 84 of 84).

Other checks on this layout
---------------------------

* ``make bist-netlist`` on r9's routed netlist, during the peak run: BIST took 2,819 core cycles, pass.
* ``make liberty-compare`` on r9's views: 0 faults at a tolerance of 5 ps, the largest difference 1.2 ps
  (``ord_out_data[29]``, latest clock to output at SS).
* ``make own-checks`` on r9's layout, run by hand into ``build/checks_r9`` during the shift run: 8 of 8 pass. SLVT share
  0.00% of 113,047 cells, starting utilization 54.06%, group offsets 329.5 ps at FF and 646.7 ps at SS (limit 300), the last
  delay-line edge 225.4 ps ahead of the ``scan_en`` change at SS (limit 50), ``scan_en`` 4,600 ps ahead of the next edge at
  its 15,624 SE pins, the gates' test enables included, no unknown control output after reset (0 of 5,566 values, RTL and
  netlist), and scan shift through all 16 chains at SS and FF.
