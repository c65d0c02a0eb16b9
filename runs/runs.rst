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
   * - r1
     - bc7697c
     - GDS, whole sign-off (peak)
     - -8.7
     - \-
     - +8.0 (FF)
     - 0
     - 11
     - 14,978
     - first routed layout, 873 router faults at the queue pins; see r1_first_signoff.rst
   * - r2
     - e0f04b9
     - GDS, whole sign-off (peak)
     - +34.5
     - 0
     - +7.8 (FF)
     - 0
     - 2
     - 14,993
     - 111,470 placed cells, IR 2.409% on VSS; see r2_r3_signoff.rst
   * - r3
     - e0f04b9
     - GDS, whole sign-off (shift)
     - +27.3 (flow)
     - 0
     - +7.1 (FF, flow)
     - 0
     - \-
     - 14,993
     - chain ends kept off the ring node, IR 0.78% in shift, own checks 8 of 8; see r2_r3_signoff.rst
   * - r4
     - 00d4645
     - GDS, grid, power, IR, DRC and LVS only
     - +27.3 (flow)
     - 0
     - +7.1 (FF, flow)
     - 0
     - 1
     - 14,993
     - three M9 straps a bundle: VDD 1.73%, VSS 2.23% at the functional peak
