Run r1: first whole sign-off run on a routed layout
===================================================

The layout flow ran for the first time through the clock tree, repair, global and detailed routing and the GDS merge, on
the RTL of commit bc7697c with the delay lines at 12, 26 and 43 stages. The routed database of 18:36 and its GDS were copied
aside and the whole sign-off run (``signoff run``, functional-peak workload, ``-j 4``) judged them. It took 79 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - lock, design, bench, coverage, size, equiv, rtl, placement, macros, grid, goals
     - pass
   * - gatesim
     - pass: all 12 runs on the synthesized and the final netlist, from three random starts and from all ones, BIST included
   * - power
     - 54.45 mW on the workload run at SS, 29.33 mW of it in the macros at their stated figures
   * - ir
     - VDD 1.32%, VSS 1.58% at the measured power, limit 2.4%
   * - mutants
     - 25 of 30 (bar 26), 20 of 20 in control logic
   * - structure
     - two constant outputs and 17 unread inputs, the reserved fields of the interface, were not yet listed
   * - crossings
     - the BIST status entry named a signal that synthesis had renamed
   * - timing (slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics)
     - error: the shift-mode timing session had not finished after 60 minutes
   * - routing
     - 18 of 22 rule items failed, nearly all at the pins of the mirrored cancel-queue register files on M4
   * - drc
     - 11 markers: 10 of M9.W.5 (M9 wider than 2 um) on the bump straps, one of V0.M1.AUX.3
   * - lvs
     - 4 shorts, one of them VDD to VSS, at the same queue pins

Placed cells were 110,946 (95,894 logic cells in synthesis), utilization 57.5%, wire length 957 mm.

Causes and fixes
----------------

Shift timing. The shift SDC made the D pins of each group false from the other groups' clocks, and the D pins of every scan
flop false from the functional inputs, about 31,000 pins in exception lists. The timer then spent an hour collecting the
facts of one corner. Since no D pin is sampled while ``scan_en`` is 1, the shift SDC now disables the scan flops' D check arcs
in one line, and makes the functional outputs false, which the tester does not strobe in shift. The same session on the same
layout then finished in 4.5 minutes, with hold met on every SI path (worst +29 ps at SS).

M9 width. The interleaved bump straps were 10 um wide, and the deck allows 2 um. Each rail was then given a bundle of four
1.8 um straps on a 2.4 um pitch, and the bump sources sit on the straps of the bundle that lie under the landing area. The
bundle changed again later, to two 2 um straps in run r2 and three in run r4.

Queue pins. The router's wires to the pins of the mirrored queue register files run onto the macros' M4 supply bars. Moving
the mirrored macros 20 nm west took the router's count from 873 to 16 in a later run of the flow. That shift only moved the M5
track. Run l5 moved each register file clear of both the M3 and the M5 tracks and left no router fault (record *Run l5:
register-file pin access and the M1 jumpers*).

Structure and crossings. The reserved fields are listed under ``[[allow]]`` with their reason, and the BIST status entry names
the synthesized registers. Both checks passed in a rerun on the same layout (``--only structure,crossings``).
