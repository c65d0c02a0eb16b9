Runs
====

One line per run that reached a stage. Slack is the worst setup slack of ``core_clk`` in ``func`` at SS, hold the worst hold
slack at the corner named. Layout figures before the clock tree use ideal clocks. Area is the standard-cell area without the
macros (11,091 um2). For s2, s3 and p2 it is the reported design area less the macros. A dash is a figure that the run did not
reach. A figure marked (flow) comes from the flow's own final reports, which time the flow's extraction, and its cell area
includes the 5,495 tap cells (160 um2). Sign-off extracts and times the layout itself and counts no tap cell, so on one routed
DEF the two differ, as l5 and r5 or l7 and r7 show. Run r9 traced the timing difference to the flow's extraction, which
reads the wires heavier than sign-off's; the two timers agree within 0.2 ps on the same parasitics.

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
     - cell area (um2)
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
     - 12,276
     - ``KILL_SLOTS`` 4, 96,557 cells, 15,552 registers; synthesis slack by ideal clocks and fan-out wires before any repair
   * - p2
     - d22ed19
     - placement
     - +43.7
     - 0
     - -0.8 (SS)
     - \-
     - \-
     - 14,506
     - the netlist of s2, 56% utilization after placement; see p2_placement.rst
   * - s3
     - 4c51f47
     - synthesis
     - -55
     - -2,341
     - \-
     - \-
     - \-
     - 12,142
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
   * - a1
     - e0f04b9
     - a copy of the shift-mode audit session of r2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 68.9 min in all (33 min for the first port survey), 4.5 s a search from an input against 0.6 s in func; see
       a1_shift_audit.rst
   * - l5
     - 51cd19b
     - GDS, routing, LVS and DRC only
     - +67.4 (flow)
     - 0
     - +4.3 (FF, flow)
     - 0
     - 0
     - 15,139
     - register files clear of the pin tracks, router wires off M1: 0 router faults, LVS clean; see l5_pin_access.rst
   * - m1
     - 2b1cd94 (recorded in 8a8a324)
     - bench, coverage and mutants only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28 of 30 mutants caught (bar 26), 20 of 20 in control; survivors 9 and 20; see the mutant table in the verification
       page
   * - k1
     - 73a5eb2
     - GDS, flow reports only, from the placement of r4
     - +16.2 (flow)
     - 0
     - +6.2 (FF, flow)
     - 0
     - \-
     - \-
     - ring root buffered up to group 3's latency: 66 of 161 hold buffers left on ring paths, not taken; see
       shift_group3_spread.rst
   * - v1
     - 39a7e22, 51cd19b
     - hand-off views of the r4 and l5 layouts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Liberty against flat timing within 3.3 ps (r4) and 1.7 ps (l5) a port group; BIST on the routed netlist, 2,819 cycles;
       see views_liberty.rst and bist_netlist.rst
   * - r5
     - 2c4d414
     - GDS, whole sign-off (peak) from a clean checkout
     - +78.4
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 14,979
     - 110,854 placed cells, IR 2.12% (VSS), 54.5 mW; SIGNOFF FAIL on clock-pin slew at TT alone (101.67 ps, limit 60);
       see r5_signoff.rst
   * - r5
     - 2c4d414
     - GDS, whole sign-off (shift) from a clean checkout
     - +78.4
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 14,979
     - IR 0.62% (VSS), 22.8 mW, own checks 8 of 8; SIGNOFF FAIL on the same clock-pin slew; see r5_signoff.rst
   * - l6
     - 44ebb2b
     - GDS; sign-off clocks, routing and LVS only
     - +57.7 (flow)
     - 0
     - +6.5 (FF, flow)
     - 0
     - \-
     - \-
     - macro clock pins on buffers of their own: clocks check passes, worst clock-pin slew 27.2 ps at TT (was 101.67); see
       r5_signoff.rst
   * - r6
     - e4d8e45
     - GDS, whole sign-off (peak) from a clean checkout; the shift run stopped
     - +70.1
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 14,842
     - layout of l6; SIGNOFF PASS in the peak workload (27 passed), IR 2.11% (VSS), 54.5 mW; its views' liberty-compare
       failed at ``kill_valid`` (6.3 ps); see r6_signoff.rst
   * - l7a
     - e4d8e45 and a trial change
     - GDS, flow only
     - +31.0 (flow)
     - 0
     - +9.5 (FF, flow)
     - 0
     - \-
     - 14,977 (flow)
     - input and output port cells at their pins: liberty-compare 0 faults, verdict outputs 27 ps slower; not taken; see
       r6_signoff.rst
   * - l7
     - 60a8491
     - GDS, flow only
     - +42.2 (flow)
     - 0
     - +8.3 (FF, flow)
     - 0
     - \-
     - 14,983 (flow)
     - input port cells at their pins: liberty-compare 0 faults, own checks 8 of 8, BIST on the routed netlist passes; see
       r6_signoff.rst
   * - r7
     - 60a8491
     - GDS, whole sign-off (peak) from a clean checkout
     - +56.1
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,823
     - layout of l7; SIGNOFF PASS (27 passed), 109,173 placed cells, IR 2.16% (VSS), 54.4 mW; see r7_signoff.rst
   * - r7
     - 60a8491
     - GDS, whole sign-off (shift) from a clean checkout
     - +56.1
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,823
     - SIGNOFF PASS (27 passed), IR 0.68% (VDD), 22.7 mW, own checks 8 of 8; see r7_signoff.rst
   * - r8
     - 4fd3855
     - GDS, release runs (peak) from a clean checkout
     - +56.1
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,823
     - Release 1.0: ``make release``, SIGNOFF PASS under the release bars (29 passed, lock and record included), the same
       routed DEF as r7; see r8_release.rst
   * - r8
     - 4fd3855
     - GDS, release runs (shift) from a clean checkout
     - +56.1
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,823
     - SIGNOFF PASS (29 passed), IR 0.68% (VDD), 22.7 mW, own checks 8 of 8, BIST on the routed netlist passes; see
       r8_release.rst
   * - g1
     - 3bd7db1
     - RTL checks of release 1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - gate equivalence 16 of 16 units, gate-open assertions 12 of 12 runs, counter wrap pass; mutants 25 of 30 with the
       release 1.0 testbench alone, 27 of 30 with the extra bench; see g1_g2_gating_rtl.rst
   * - g2
     - 66a81e0
     - RTL checks of release 1.1, frozen RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl check 6 of 6 with the counter bytes packed; mutants 28 of 30 (26 with the testbench alone), 19 of 20 in control;
       see g1_g2_gating_rtl.rst
   * - l8
     - ec69add to 0f77f58
     - GDS, flow only, eight trials of the gated trees and margins
     - +59.2 (flow, trial h)
     - 0
     - +8.5 (FF, flow)
     - 0
     - \-
     - \-
     - trials from one placement, 54.06% starting utilization; 40.4 mW in sign-off's power check of trial g; group offsets
       344.0 ps at FF (own check); see l8_gated_tree.rst
   * - r9
     - f92b5cb
     - GDS, whole sign-off (peak) from a clean checkout
     - +70.4
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 15,343
     - release 1.1; 40.2 mW, IR 2.00% (VSS), 113,047 placed cells, ECO of 114 threshold swaps,
       SIGNOFF PASS (27 passed); the shift workload's run had not ended when recorded; see r9_signoff.rst
   * - r10
     - 98e5926
     - GDS, whole sign-off (peak) from a clean checkout
     - +70.4
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 15,343
     - release 1.1, the same routed DEF as r9; SIGNOFF PASS (28 passed, lock included), 40.2 mW, IR 2.00% (VSS); records
       runs/signoff.csv; see r10_signoff.rst
   * - r10
     - 98e5926
     - GDS, whole sign-off (shift) from a clean checkout
     - +70.4
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 15,343
     - SIGNOFF PASS (28 passed, lock included), 13.2 mW, IR 0.53% (VSS), own checks 8 of 8; records runs/signoff.csv;
       see r10_signoff.rst
   * - r11
     - 251b219
     - GDS, release runs (peak) from a clean checkout
     - +70.4
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 15,343
     - Release 1.1: ``make release``, SIGNOFF PASS under the release bars (29 passed, lock and record included), 40.2 mW,
       the same routed DEF as r9 and r10; see r11_release.rst
   * - r11
     - 251b219
     - GDS, release runs (shift) from a clean checkout
     - +70.4
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 15,343
     - SIGNOFF PASS (29 passed), 13.2 mW, IR 0.53% (VSS), own checks 8 of 8; see r11_release.rst
   * - r12
     - 3d9e8fa
     - GDS, whole sign-off (peak)
     - +81.0
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 15,306
     - the reset handshake mends (DR-16 to DR-18), new layout from 2c5cd66; SIGNOFF PASS (28 passed, lock included),
       40.1 mW, IR 1.99% (VSS), 111,563 placed cells; records runs/signoff.csv; see r12_handshake_mends.rst
   * - r12
     - ba59328
     - GDS, whole sign-off (shift)
     - +81.0
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 15,306
     - SIGNOFF PASS (28 passed, lock included), 13.2 mW, IR 0.50% (VSS); records runs/signoff.csv; own checks 9 of 9; see r12_handshake_mends.rst
