Runs
====

One line per run that reached a stage. Slack is the worst setup slack of ``core_clk`` in ``func`` at SS, hold the worst hold
slack at the corner named. Layout figures before the clock tree use ideal clocks. A dash is a figure that the run did not
reach.

.. list-table::
   :header-rows: 1
   :widths: 6 9 12 8 8 9 8 6 10 24

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - note
   * - s1
     - before 2e031d9
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - first count, ``KILL_SLOTS`` 4: 104,078 cells, 15,603 registers, with four per-retire handle lookups later dropped
   * - p1
     - before 2e031d9
     - placement
     - +58
     - 0
     - \-
     - \-
     - \-
     - \-
     - the RTL of s1
   * - s2
     - d22ed19
     - synthesis
     - -210
     - -183,366
     - \-
     - \-
     - \-
     - 23,367
     - ``KILL_SLOTS`` 4, 96,557 cells, 15,552 registers; synthesis slack by ideal clocks and fan-out wires before any repair
   * - p2
     - d22ed19
     - placement
     - +43.7
     - 0
     - -0.8 (SS)
     - \-
     - \-
     - 25,597
     - the netlist of s2, 56% utilization after placement; see p2_placement.rst
   * - s3
     - 4c51f47
     - synthesis
     - -55
     - -2,341
     - \-
     - \-
     - \-
     - 23,233
     - ``KILL_SLOTS`` 2, 94,585 cells, 15,529 registers; see s3_kill_slots.rst
