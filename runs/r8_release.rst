Run r8: the release runs of Release 1.0
=======================================

Run r8 is ``make release`` on a fresh clone of commit 4fd3855 with an empty ``build/``, in the project's own checkout folder
so that the lock is compared: every stage from synthesis to the hand-off views, then ``signoff run signoff/bisha_ksg.toml
--release`` in the functional peak and in the shift workload, one after the other, then ``make own-checks``. Under the
release bars nothing may be open, and the ``record`` check holds the run's main figures within 2% of ``runs/signoff.csv``,
which run r7 wrote. It started at 12:17 and ended at 15:14 UTC. The flow and views took 10 minutes, the peak run
81 minutes and the shift run 81 minutes.

The design inputs of 4fd3855 are those of 60a8491, on which run r7 ran ``make signoff``. The commits between them add run
records, documents, ``runs/signoff.csv`` and the ``release`` target of the Makefile. The routed DEF and both Liberty views
of r8 are the same files as those of runs l7 and r7 (same checksums), so every figure below equals r7's.

Result
------

::

    SIGNOFF PASS bisha_ksg-peak: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bisha_ksg-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 of 8 pass

``lock`` and ``record`` pass here, where r7 could not judge them: the clone stands beside the locked limits, and a release
run compares its figures with the committed ones (26 of 26 within 2% in each workload). No ``[[fault]]``, ``[[rebuilt]]``
view, frozen table or hardened block is listed, and the kit has no antenna rules.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - peak
     - shift
   * - setup, worst of four modes at SS
     - +56.1 ps (``u_verdict.s2_data[10]`` to ``u_live_table.chk_busy``)
     - the same layout and constraints
   * - hold, worst of four modes at FF
     - +7.9 ps
     - the same
   * - output setup at SS, output hold at FF
     - +96.2 ps, +50.0 ps
     - the same
   * - clock-pin slew at TT (limit 60 ps), port skew (limit 48.5 ps)
     - 27.9 ps, 25.6 ps
     - the same
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.44% / 2.16%
     - 0.68% / 0.64%
   * - power
     - 54.4 mW
     - 22.7 mW
   * - bench on the RTL, and on the synthesized and final netlists
     - 12 of 12 runs, 24 of 24 netlist runs
     - the same
   * - coverage, mutants
     - lines 99.8%, branches 99.8%, 28 of 30 (20 of 20 in control)
     - the same
   * - placed cells, cell area, die
     - 109,173, 14,823 um2, 46,598 um2 at 1.590
     - the same

The own checks (the last step): SLVT share 0.00%, starting utilization 54.00%, smallest group offset 682.8 ps at SS and
355.4 ps at FF, the last delay-line edge 220.7 ps ahead of the ``scan_en`` change at SS, ``scan_en`` 4,470.4 ps ahead of the
next edge at SS, 0 of 5,566 control output values unknown after reset in the RTL and in the final netlist, and every chain
shifting exactly at SS and FF with the dead cycles. The pin-order check of ``make views`` passed (538 south pins on M5).
``make bist-netlist`` on r8's routed netlist, during the shift run, passed: BIST took 2,819 core cycles of a run of 10,720,
with no error. ``make liberty-compare`` on r8's views, after the release runs, passed with 0 faults: every port group
within 0.8 ps of flat timing at SS and FF, the largest single-port difference 5.7 ps of hold at ``tap_tms`` at SS, on the
pessimistic side.

Not checked
-----------

The deck checked 101 of the 504 windows of the die. Figures that rest on the macros' typical-only timing views (derated by
10%) and on the stated macro powers are estimates. ``make liberty-compare`` and ``make bist-netlist`` were run on r8's views
separately, not as part of ``make release``. Sign-off's ``gatesim`` check ran all 12 bench runs on the synthesized and
on the final netlist, each from four initial states, and every one passed.
