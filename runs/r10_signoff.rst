Run r10: the recorded sign-off of release 1.1, both workloads
=============================================================

``make signoff`` ran on a fresh clone of commit 98e5926 with an empty ``build/``, in a folder beside the project's own
checkout so that the lock is compared, from 03:23 UTC: the flow to the hand-off views (eight threads), then ``signoff run
signoff/bisha_ksg.toml -j 4 --record`` in the functional peak and then in the shift workload, then ``make own-checks``. The
flow and views took 20 minutes, the peak run 160 minutes (03:43 to 06:23) and the shift run 155 minutes (06:23 to 08:58);
the own checks 6 minutes, so the whole run ended at 09:04. ``--record`` wrote ``runs/signoff.csv`` in both workloads, and
the file is committed from this run.

The design inputs of 98e5926 are those of f92b5cb (run r9): the commits between them change documents, run records,
``scripts/power_classes.py`` and the sign-off patience. The routed DEF and every stage's DEF are the same files as r9's
(same checksums), so the layout figures equal r9's.

Result
------

::

    SIGNOFF PASS bisha_ksg-peak: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bisha_ksg-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 8 of 8 pass

``lock`` passes here (3 of 3 items), where r9 could not judge it. ``record`` is not applicable in a recording run: it wrote
24 figures a workload to ``runs/signoff.csv`` and compared none. No ``[[fault]]``, ``[[rebuilt]]`` view, frozen table or
hardened block is listed, and the kit has no antenna rules.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - peak
     - shift
   * - power (goal at most 42.0 mW in the peak)
     - 40.18 mW
     - 13.23 mW
   * - power without the macros' stated power: registers, clock tree, combinational, hold buffers, clock gates
     - 4.66, 3.79, 2.15, 0.18, 0.06 mW
     - 5.18, 3.54, 2.45, 0.17, 0.08 mW
   * - macros
     - 29.35 mW
     - 1.81 mW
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
   * - coverage, mutants
     - lines 99.8%, branches 99.8%; 28 of 30 (26 with the release 1.0 testbench alone), 19 of 20 in control (17)
     - the same
   * - placed cells, cell area, die
     - 113,047, 15,343 um2, 46,598 um2 at 1.590
     - the same
   * - shift-mode audit at SS
     - 128 minutes
     - 111 minutes (07:06 to 08:57)

The power split comes from ``scripts/power_classes.py`` on each run's ``power/instances.tsv``; it equals r9's. The checks'
times in the shift run (s): size 51, placement 77, structure 92, design 107, grid 266, lvs 474, crossings 538, equiv 1,332,
rtl 1,359, coverage 2,206, bench 2,262, macros 2,552, power 2,554, parasitics 2,621, electrical 2,622, slack 2,632, corners
2,634, routing 3,004, ir 3,200, gatesim 3,579, drc 5,036, mutants 5,617, and exceptions, constrained, clocks and sdc at
9,285 to 9,288.

Other checks on this layout
---------------------------

* ``make bist-netlist`` in r10's checkout, during the shift run: BIST took 2,819 core cycles, pass.
* ``make liberty-compare`` on r10's views: 0 faults at a tolerance of 5 ps, the largest difference 1.2 ps
  (``ord_out_data[29]``, latest clock to output at SS), as in r9.
* ``make own-checks``, the last step of ``make signoff``: 8 of 8 pass. SLVT share 0.00% of 113,047 cells, starting
  utilization 54.06%, group offsets 329.5 ps at FF and 646.7 ps at SS (limit 300), the last delay-line edge 225.4 ps ahead
  of the ``scan_en`` change at SS (limit 50), ``scan_en`` 4,600.3 ps ahead of the next edge at its SE pins at SS, no unknown
  control output after reset (0 of 5,566 values, RTL and netlist), and scan shift through all 16 chains at SS and FF
  (0 of 2,035 samples differ).

The shift-mode audit's time
---------------------------

Sign-off audits the constraints of each mode at SS in a session of its own on one thread. In the peak run of r10 the
shift-mode session took 128 minutes (04:14 to 06:22 UTC); in r9, on the same layout, it took 96 minutes (00:58 to 02:34).
The func, capture and bist sessions were 16 to 76% slower too (25 against 22, 50 against 37 and 30 against 17 minutes),
which points to the machine's speed during r10's peak run rather than to the design. In r10's shift run the same session
took 111 minutes (07:06 to 08:57). 128 minutes is over the 120 minutes that ``patience = 2`` gave; r10 ran with ``patience =
3`` (180 minutes), set in 98e5926 after the 93 minutes that r9's check times suggested. Commit 9239efe, after this run, sets
``patience = 4`` (240 minutes) for the release runs, which leaves almost twice the longest time seen. The patience
multiplies the tools' time-outs and changes no bar or figure.
