Run l5: register-file pin access and the M1 jumpers
===================================================

Runs r2 to r4 left three layout classes open: 12 to 14 router faults and two LVS shorts at the pins of cancel queues 1 and 2,
and one or two DRC markers of rule V0.M1.AUX.3 (a V0 cut must be exactly as wide as the M1 over it). Run l5 is the flow of
commit 51cd19b through the views, judged by ``signoff run --only routing,antenna,lvs,drc``.

Register-file pins
------------------

Each ``fakeregfile_128x64`` has its signal pins on M4, 24 nm long at the macro edge, and its M4 supply bars start 24 nm further
in. All four queues are copies of this master, yet queues 0 and 3 were clean. We took each copy's pin edge from the routed DEF
of r4 and set it against the M3 (36 nm pitch) and M5 (48 nm pitch) tracks:

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - queue
     - faults
     - nearest M3 track, from the pin edge
     - nearest M5 track, from the pin edge
   * - 0 (MY)
     - none
     - 7 nm outside
     - 10 nm outside
   * - 1 (R0)
     - yes
     - 11 nm inside the pin
     - 10 nm outside
   * - 2 (MY)
     - yes
     - 5 nm inside the pin
     - 10 nm outside
   * - 3 (R0)
     - none
     - 1 nm outside
     - 10 nm outside

Where an M3 track crosses the pin, the router drops a V3 via on it, and the via's M4 enclosure (20 nm from its centre) comes
within 24 nm of the supply bar, which is the short and spacing fault seen in r2 to r4. The earlier fixed 20 nm shift of the
mirrored copies had only moved the M5 track. The floorplan now moves every register file by the smallest step that leaves
every M3 and M5 track outside its pin span, found from the database's track grids and the pins' shapes: -14, +12, -26 and
0 nm for queues 0 to 3 in l5.

M1 jumpers
----------

The r4 marker at (126.98, 19.84) um lies on net ``_009351_``, where the router had drawn two M1 segments, 18 nm long, between
three V1 vias on one cell pin, off the pin's centre line. The M1 so widened over the cell's V0 cut breaks the rule. The global
route already kept signals on M2 to M7, but the detailed route was given M1 as its bottom layer. It now starts on M2 as well,
so M1 holds only the cells' own pins.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r4 (and r2, r3)
     - l5
   * - router faults left by the detailed route
     - 19
     - 0
   * - routing check
     - 12 to 14 faults (M4 shorts and spacing at the queue pins, M1 corner spacing)
     - pass, 7 of 7 items
   * - lvs check
     - 2 shorts, VDD and VSS to signal nets at the queue pins
     - pass
   * - drc check, V0.M1.AUX.3
     - 1 (r4), 2 (r2)
     - 0, on the 101 windows that the deck samples
   * - M1 wire length
     - \-
     - 0 um (M2 117,633 um, 952,267 um in all)
   * - func setup at SS, hold at FF (flow's own report)
     - +27.3 ps, +7.1 ps
     - +67.4 ps, +4.3 ps

The DRC deck runs on 101 of the 504 windows, so a marker in the other windows would not be seen by this run. The whole run r5
judges the same layout again.
