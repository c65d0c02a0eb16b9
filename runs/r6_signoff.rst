Run r6: the first SIGNOFF PASS, and the input pins of the timing views
======================================================================

Run r6 is ``make signoff`` on a fresh clone of commit e4d8e45 with an empty ``build/``, the layout of run l6, whose macro clock
pins have buffers of their own. The flow took 11 minutes and its routed DEF is the same file as that of run l6 (same checksum).
``signoff run signoff/bisha_ksg.toml --record`` in the functional peak workload started at 05:20 and ended at 07:03 UTC.
The shift workload's run had begun when it was stopped, for the reason given below, so r6 has no shift-workload verdict and no
own-check result of its own; the own checks passed 8 of 8 on the same layout in run l6.

Result, functional peak
-----------------------

::

    SIGNOFF PASS bisha_ksg-peak: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's home, where the locked files are not at hand. In the project's own
checkout ``signoff lock`` compares them and passes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - r6, peak
   * - setup, worst of four modes at SS
     - +70.1 ps (func, ``u_live_table.fetch_row_q[1]`` to ``u_cancel_port1.slot_owed_q[0][2]``)
   * - output setup at SS
     - +130.9 ps (``cxl_data[74]``)
   * - hold, worst of four modes at FF
     - +8.5 ps (func, a scan input of bank 7)
   * - clock-pin slew at TT (limit 60 ps)
     - 27.2 ps, 0 of 15,529 pins over
   * - port skew at port registers
     - 10.9 ps at most for ``core_clk`` (limit 48.5)
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.41% / 2.11%
   * - power
     - 54.5 mW (macros 29.3 mW)
   * - DRC (101 of 504 windows), LVS, routing
     - clean
   * - placed cells, cell area
     - 109,079, 14,842 um2

The liberty views of the same layout
------------------------------------

While the run went on, ``make liberty-compare`` on r6's views failed::

    SS     orders and kills in   setup slack                   523.7     517.4       -6.3
    FF     orders and kills in   setup slack                   535.8     529.5       -6.3
    FAIL SS orders and kills in setup slack: model -6.3 ps from flat
    FAIL FF orders and kills in setup slack: model -6.3 ps from flat
    RESULT liberty against flat SS FF: 2 faults, tolerance 5 ps; FAIL

Every other port group agreed within 1.6 ps. The port was ``kill_valid``. Its only load, the input buffer ``input32``, stood
87 um along the edge and 7 um in from the pin, so the pin carried 16.6 fF of wire where the layout of run l5 had 6.1 fF. In flat
timing the driver sees that wire as a resistive net (54.1 ps to the port, 101.7 ps slew); the Liberty view can only give the top
a lumped pin capacitance (46.3 ps, 88.2 ps slew) and an arc measured from the pin, so the two readings of the same path part by
6.3 ps at both corners. The same difference at both corners, where the cells differ, points at the wire, since one SPEF serves
both. The placer had put the first cells of the 261 inputs anywhere between their pins and their loads: the median was 3.6 um
from the pin (Manhattan distance), 48 were over 20 um away and 20 over 40 um.

BIST passed on r6's routed netlist (2,819 cycles).

The fix, runs l7a and l7
------------------------

Commit 60a8491 places each input port's single load at its pin before every legalization, in the placement, repair and
global-route stages. Two flows were built from r6's synthesis before it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (flow reports, l7a and l7)
     - r6
     - l7a: input and output cells at the pins
     - l7: input cells at the pins
   * - setup at SS, flow
     - +57.7 ps
     - +31.0 ps (``ord_out_data[8]``)
     - +42.2 ps
   * - hold at FF, flow
     - +6.6 ps
     - +9.5 ps
     - +8.3 ps
   * - farthest input cell from its pin, clock inputs aside
     - 94.2 um
     - 1.8 um
     - 1.8 um
   * - liberty-compare, SS and FF
     - 2 faults (6.3 ps)
     - 0 faults
     - 0 faults
   * - router violations
     - 0
     - 0
     - 0

With the output drivers at the pins as well (l7a), the verdict outputs lost 27 ps of setup: the flops lie up to 170 um from
their pins and the path then needs a chain of repair buffers. The view's output arcs include the internal wire and agreed with
flat timing within 0.7 ps in r6, so the outputs keep their drivers where repair puts them (l7). On l7 the own checks passed 8
of 8 (smallest offset 355.4 ps at FF and 682.8 ps at SS, last line edge 220.7 ps ahead of the ``scan_en`` change, ``scan_en``
4,470 ps ahead of the next edge at SS) and BIST passed on the routed netlist in 2,819 cycles. The largest difference at one
port in l7 was 5.7 ps of hold slack at ``tap_tms`` at SS, the model being the pessimistic side, as it was at 5.4 ps in r6; its
port group, the TAP inputs, agrees within 0.2 ps.

r6's shift-workload run was stopped so that the whole sign-off of commit 60a8491 (run r7) could start at once. r6 stands as
the first ``SIGNOFF PASS`` of the block in the functional peak workload.

Not checked
-----------

The deck checked 101 of the 504 windows of the die. The figures rest on the macros' typical-only timing views with a 10% derate
and on the stated macro powers, so they are estimates where the macros enter.
