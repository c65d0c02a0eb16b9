Runs r2 and r3: whole sign-off runs in both workloads
=====================================================

Run r2 judged the routed layout of the flow at commit e0f04b9 with the functional-peak workload, and run r3 the layout of the
same flow with the ring-node flops kept off the chain ends and the shift SDC's reset input delay (also commit e0f04b9), with the
shift workload. The two layouts differ only in the order of one scan chain, and had the same timing in the flow's own final
reports to within 13 ps. Both ran as ``signoff run`` on a copy of ``signoff/bisha_ksg.toml`` whose ``[files]`` named the build
folder of that layout, r2 with ``-j 4`` and r3 with ``-j 3 -D workload=shift``, on a machine with 47 GB of memory.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - r2, functional peak
     - r3, shift
   * - lock, design, size, placement, structure, crossings, equiv, rtl, grid, macros, corners, goals
     - pass
     - pass
   * - bench, coverage, gatesim
     - pass: 12 runs on RTL, and on the synthesized and final netlists from three random starts and all ones, BIST included;
       lines 99.8% and branches 99.8%
     - pass, the same
   * - slack, electrical, parasitics
     - pass: worst setup +34.5 ps (func and bist, SS), worst hold +7.8 ps (FF), shift and capture with margin
     - pass
   * - power
     - 54.3 mW at SS on the workload run, 29.3 mW of it in the macros at their stated figures, 2.1 mW leakage
     - 22.7 mW on the shift run, macros disabled
   * - ir
     - fail: VSS 2.409% against 2.4% with two M9 straps a bundle; run r4 with three straps read VDD 1.73% and VSS 2.23%
     - pass: VDD 0.78%, VSS 0.77%
   * - routing, lvs
     - open: 7 shorts and 7 spacing faults on M4 at the pins of cancel queues 1 and 2, 3 M1 corner-spacing faults, 1 V4 cut
       spacing; LVS finds 2 shorts there
     - open: 6 shorts and 6 spacing faults at the same pins, 4 M1 corner-spacing faults; 2 LVS shorts
   * - drc
     - open: 2 markers of V0.M1.AUX.3
     - not reached when this record was written
   * - clocks, sdc, constrained, exceptions
     - error: the shift-mode timing session at SS had not finished after 60 minutes
     - error: the same time-out
   * - mutants
     - 25 of 30 (bar 26), 20 of 20 in control logic
     - \-

Placed cells were 111,470 in r2 (95,894 logic cells in synthesis), cell area 14,993 um2 at 57.5% of the core, wire length
964 mm. The own checks on the layout of r3 (``make own-checks``) passed all eight: SLVT 0.00% of 110,540 cells, starting
utilization 54.00%, smallest group offset 346.7 ps at FF and 699.2 ps at SS, the last delay-line edge 230.8 ps ahead of the
``scan_en`` change at SS, no unknown control output after reset in the RTL and in the final netlist, and every chain loaded and
unloaded through capture at SS and FF.

Findings
--------

Timing closed in every mode at both corners on extracted parasitics, and the bench passed on the final netlist, BIST included.

The IR miss of r2 came from the narrower M9 straps that run r1 asked for: the deck allows 2 um, and two 2 um straps carry less
than the 10 um strap they replaced. The worst point lies at the east edge, about 25 um beyond the last bump column, where the
current travels furthest. A third strap in each bundle took VSS to 2.23% on the same layout (run r4, ``--only grid,power,ir``),
and the flow now draws three. The deck on that layout (``--only drc,lvs``) found no M9 marker, one of V0.M1.AUX.3, and the same
two LVS shorts at the queue pins.

The routing faults sit at the M4 pins of the mirrored and unmirrored cancel-queue register files, whose supply bars start 24 nm
inside the pin edge. The router's pin wires reach over the bar ends. Moving the macros 20 nm took the count from 873 to 19, and a
blockage over the bars made it worse (577). This needed a pin-access fix at those macros. Run l5 made it by moving each register
file clear of the M3 and M5 tracks, which left no router fault and no LVS short (record *Run l5: register-file pin access and
the M1 jumpers*).

The shift-mode audit session at SS stopped writing after the port ``tap_tms`` in both runs, while its fact collection took 4
minutes and the other modes' audits finished. The same checks pass on the placed layout in the early run of CI. Run a1 later
found the session slow rather than stuck. Every search from an input takes about 4.5 s in shift against 0.6 s in func, and
the whole session needs about 70 minutes on one thread (record *Run a1: why the shift-mode timing audit at SS outlasted its
time-out*).
