Run r11: the release runs of Release 1.1
========================================

Run r11 is ``make release`` on a fresh clone of commit 251b219 with an empty ``build/``, in a folder beside the project's own
checkout so that the lock is compared: every stage from synthesis to the hand-off views (eight threads), then ``signoff run
signoff/bisha_ksg.toml -j 4 --release`` in the functional peak and in the shift workload, one after the other, then ``make
own-checks``. Under the release bars nothing may be open, and the ``record`` check holds the run's main figures within 2% of
``runs/signoff.csv``, which run r10 wrote. It started at 09:54 and ended at 14:42 UTC. The flow and views took 21 minutes
(09:54 to 10:15), the peak run 144 minutes (10:15 to 12:39), the shift run 117 minutes (12:39 to 14:36) and the own
checks 6 (14:36 to 14:42) minutes.

The design inputs of 251b219 are those of 98e5926 (run r10) and f92b5cb (run r9): the commits between them change documents,
run records and ``runs/signoff.csv``. Every stage's DEF of r11 is the same file as r10's (same checksums, floorplan to
route and the detailed-routing DEF), and so are the netlist and the SS Liberty view of ``make views``, so the layout figures
equal r10's and every figure that ``record`` compares equals the recorded one. The GDS has r10's length, and 1,254 of its
bytes differ, the first of them in the library's date record; the others were not read.

Result
------

::

    SIGNOFF PASS bisha_ksg-peak: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bisha_ksg-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 of 8 pass

``lock`` (3 of 3 items) and ``record`` (26 of 26 figures within 2% of ``runs/signoff.csv``, each equal to the recorded
value) pass in each workload. ``goals`` passes 6 of 6 in the peak, among them ``power_mw`` at 40.181 mW against at most 42.
No ``[[fault]]``, ``[[rebuilt]]`` view, frozen table or hardened block is listed, and the kit has no antenna rules.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - peak
     - shift
   * - power (goal at most 42.0 mW in the peak)
     - 40.18 mW
     - 13.23 mW
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.33% / 2.00%
     - 0.45% / 0.53%
   * - setup, worst of four modes at SS
     - +70.4 ps
     - the same layout and constraints
   * - hold, worst of four modes at FF
     - +10.2 ps
     - the same
   * - clock-pin slew at TT (limit 60 ps), port skew (limit 48.5 ps)
     - 36.0 ps, 29.2 ps
     - the same
   * - bench on the RTL, and on the synthesized and final netlists
     - 18 of 18 items, 24 of 24 netlist runs
     - the same
   * - coverage
     - lines 99.8%, branches 99.8%
     - the same
   * - mutants, counted with the release 1.0 testbench alone
     - 26 of 30 (bar 26), 17 of 20 in control (bar 14)
     - the same, with the same survivors
   * - placed cells, cell area, die
     - 113,047, 15,343 um2, 46,598 um2 at 1.590
     - the same
   * - shift-mode audit at SS
     - 108 minutes (10:50 to 12:39)
     - 87 minutes (13:08 to 14:35)

The mutants check counts the release 1.0 testbench alone under the release bars. Its survivors are 9 (the group 1 bypass
select), 12 (a desk flag never set), 21 (a completion end during initialization) and 28 (the BIST status gate missing the
compares at addresses 128 to 255), and in control logic 94 (that gate's compare term inverted), 105 (bit 7 of byte 3 of
counter 9 inverted at its adder) and 109 (a desk write select held at 0); one mutant was proved equivalent, two control
mutants too, and one control mutant was set aside by rule and redrawn. The extra bench (``verif/ksg_extra_tb.sv``), which
a release does not count, catches 12, 28, 94 and 109 (run r10). No test kills 9, 21 and 105; a proof answers 21, and
``signoff/pending`` lists the three as comments.

Own checks
----------

``make own-checks``, the last step: SLVT share 0.00% of 113,047 cells, starting utilization 54.06%, smallest group offset
646.7 ps at SS and 329.5 ps at FF (limit 300), the last delay-line edge 225.4 ps ahead of the ``scan_en`` change at SS
(limit 50), ``scan_en`` 4,600.3 ps ahead of the protocol's next edge at its SE pins at SS, 0 of 5,566 control output values
unknown after reset in the RTL and in the final netlist, and every chain shifting exactly at SS and FF with the dead cycles
(0 of 2,035 samples differ). The pin-order check of ``make views`` passed (538 south pins on M5). Each figure equals r10's.

The power split, in sign-off's own classes (``report.json``): sequential 4.66 mW, clock 3.84 mW, combinational 2.33 mW and
macros 29.35 mW in the peak; 5.18, 3.61, 2.62 and 1.81 mW in shift. The split in run r10's record comes from
``scripts/power_classes.py`` on the instance report, which counts the hold buffers and the gates apart; it was not run on
r11's report.

The checks' times in the peak run (s): size 44, placement 57, structure 72, design 74, grid 131, equiv 137, crossings 284,
lvs 387, rtl 1,207, bench 1,456, coverage 1,793, parasitics and electrical 2,112, slack and corners 2,118, macros 2,260,
routing 2,557, power 2,566, ir 3,242, gatesim 4,077, drc 4,618, mutants 5,324, and constrained, clocks, exceptions and sdc at
8,592 to 8,593. In the shift run: lvs 344, rtl 503, crossings 683, grid 809, coverage 1,089, ir 1,530, bench 1,586,
routing 2,492, macros 2,590, gatesim 2,753, drc 3,628, mutants 4,144, and the four audit checks at 6,997 to 6,999. The
audit sessions at SS took 24, 108, 42 and 21 minutes (func, shift, capture, bist) in the peak run and 16, 87, 31 and 17 in the
shift run.

Not checked
-----------

The deck checked 101 of the 504 windows of the die. Figures that rest on the macros' typical-only timing views (derated by
10%) and on the stated macro powers are estimates. ``make liberty-compare`` and ``make bist-netlist`` are not part of
``make release``; they were run in r11's checkout after it ended (15:07 UTC).

Other checks on this layout
---------------------------

* ``make bist-netlist`` on r11's routed netlist: BIST took 2,819 core cycles of a run of 10,720, pass.
* ``make liberty-compare`` on r11's views: 0 faults at a tolerance of 5 ps, the largest difference 1.2 ps (``ord_out_data[29]``,
  latest clock to output at SS), and mean clock latencies at the registers of 399.9 ps (SS) and 216.6 ps (FF) for
  ``core_clk``, as in r10.
