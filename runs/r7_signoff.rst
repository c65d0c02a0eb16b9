Run r7: SIGNOFF PASS in both workloads from a clean checkout
============================================================

Run r7 is ``make signoff`` on a fresh clone of commit 60a8491 with an empty ``build/``: every stage from synthesis to the
hand-off views, then ``signoff run signoff/bisha_ksg.toml --record`` in the functional peak and in the shift workload, one after
the other, then ``make own-checks``. It started at 07:04 and ended at 10:26 UTC. The flow and views took 14 minutes and each
sign-off run about 90 minutes. The routed DEF, the netlist and both Liberty views are the same files as those of run l7 (same
checksums), since the flow runs at a fixed eight threads. ``runs/signoff.csv`` holds the figures that the two runs recorded.

Result
------

::

    SIGNOFF PASS bisha_ksg-peak: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bisha_ksg-shift: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: 8 of 8 pass

``lock`` is not applicable in a clone outside the project's home, where the locked files are not at hand; in the project's own
checkout ``signoff lock`` compares them and passes. No ``[[fault]]`` or hardened block is listed, the kit has no antenna rules,
and ``record`` writes the figures rather than comparing them in a recording run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - peak
     - shift
   * - setup, worst of four modes at SS
     - +56.1 ps (func and bist, ``u_verdict.s2_data[10]`` to ``u_live_table.chk_busy``)
     - the same layout and constraints
   * - output setup at SS
     - +96.2 ps (``ord_out_data[8]``)
     - the same
   * - hold, worst of four modes at FF
     - +7.9 ps (every mode, ``u_verdict.out_data[2]`` to a scan input in the verdict pipeline)
     - the same
   * - output hold at FF
     - +50.0 ps (``ord_out_data[123]``)
     - the same
   * - clock-pin slew at TT (limit 60 ps)
     - 27.9 ps, 0 of 15,529 pins over
     - the same
   * - port skew at port registers
     - 25.6 ps at most (``core_clk`` at SS, limit 48.5)
     - the same
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.44% / 2.16%
     - 0.68% / 0.64%
   * - power
     - 54.4 mW (macros 29.3 mW)
     - 22.7 mW
   * - routing, DRC (101 of 504 windows), LVS
     - clean
     - clean
   * - clocks, SDC, constraints, exceptions
     - pass (59, 41, 33 and 3 items)
     - pass, the same items
   * - bench, coverage, mutants, netlist simulation
     - pass; lines 99.8%, branches 99.8%, mutants 28 of 30 (20 of 20 in control)
     - pass, the same figures
   * - placed cells, cell area
     - 109,173, 14,823 um2
     - the same
   * - die, aspect
     - 46,598 um2, 1.590
     - the same

The own checks (``make own-checks``, the last step of the run): SLVT share 0.00%, starting utilization 54.00%, smallest group
offset 682.8 ps at SS and 355.4 ps at FF, the last delay-line edge 220.7 ps ahead of the ``scan_en`` change at SS,
``scan_en`` 4,470.4 ps ahead of the next edge at SS, no unknown control output after reset in the RTL or the final netlist,
and every chain shifting exactly at SS and FF with the dead cycles.

Against run r6
--------------

The layout differs from r6's only by the input cells at their pins (commit 60a8491).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r6
     - r7
   * - setup at SS, worst
     - +70.1 ps
     - +56.1 ps (verdict pipeline to ``chk_busy``)
   * - hold at FF, worst
     - +8.5 ps
     - +7.9 ps
   * - output setup at SS
     - +130.9 ps
     - +96.2 ps (``ord_out_data[8]``, whose flop stands far from its pin)
   * - port skew at the port registers (limit 48.5 ps)
     - 10.9 ps
     - 25.6 ps
   * - IR drop on VSS, peak
     - 2.11%
     - 2.16%
   * - ``make liberty-compare`` on the views
     - fails, 6.3 ps at ``kill_valid``
     - passes, every port group within 0.8 ps

Not checked
-----------

The deck checked 101 of the 504 windows of the die. The figures rest on the macros' typical-only timing views with a 10% derate
and on the stated macro powers, so they are estimates where the macros enter. The release runs
(``signoff run signoff/bisha_ksg.toml --release`` in both workloads) were not made in this run. They followed as run r8.
