Liberty views against flat timing
=================================

The Liberty views stand in for the block at the chip level, so their port timing must match the routed block's own. We timed
the layout of run r4 (the flow of commit e0f04b9 with the grid of three M9 straps a bundle, commit 00d4645) in two ways at
each corner, with ``make liberty-compare`` at commit 39a7e22 (``scripts/liberty_compare.py``):

* flat: the routed netlist ``bisha_ksg.v`` with ``bisha_ksg.spef`` and the kit's libraries of the corner,
* model: ``bisha_ksg_SS.lib`` or ``bisha_ksg_FF.lib`` as one cell under a wrapper with the block's ports.

Both sessions read ``constraints/func.sdc`` unchanged, with its drivers, loads, derates, case analysis and port delays, and
propagate the clocks. The clock tree is not declared built in these sessions, so the port delays count from the clock edge at
the block's pin in both views rather than from the mean arrival at the registers, which the model can't see. Each session holds
one corner, as the views are written.

For each port group the comparison takes the worst setup and hold slack of the inputs and the latest and earliest clock to
output of the outputs, and fails where the model and the flat timing are more than 5 ps apart or where a port is timed in one
view only. The last check was added after the run, and the run's reports were judged again with it and still passed. The 17
reserved inputs that the netlist leaves unread and the two constant bits of ``kill_ack_data`` have no arc in either view and are
left out.

Result
------

With the model derated as a cell of the top, every group agrees within 3.3 ps at both corners::

   RESULT liberty against flat SS FF: 0 faults, tolerance 5 ps; PASS

.. list-table:: Worst figure of each group, ps (model less flat in brackets)
   :header-rows: 1
   :widths: 24 22 27 27

   * - ports
     - figure
     - SS
     - FF
   * - ``ord_in_*``, ``kill_*`` in
     - setup / hold slack
     - 543.0 (-2.5) / -258.8 (+2.5)
     - 547.1 (-3.3) / -149.3 (+0.4)
   * - ``ret_*``, ``cxl_credit``
     - setup / hold slack
     - 471.1 (-0.1) / -169.6 (+0.6)
     - 483.3 (-0.1) / -113.7 (+0.4)
   * - ``ring_in_*``
     - setup / hold slack
     - 2354.6 (-1.1) / -177.2 (+1.9)
     - 2381.4 (-1.4) / -109.6 (+1.8)
   * - ``tap_tms``, ``tap_tdi``
     - setup / hold slack
     - 14692.5 (-0.3) / -7.5 (-0.2)
     - 14843.5 (+0.1) / -17.5 (-0.1)
   * - resets
     - setup slack (bound)
     - 1151.6 (-1.5)
     - 1059.3 (-1.9)
   * - ``scan_in``
     - hold slack
     - -257.0 (+0.6)
     - -146.2 (+0.1)
   * - ``ord_in_ready``, ``kill_ready``, ``kill_ack_*``
     - clock to output, latest / earliest
     - 708.5 (-0.2) / 512.8 (+0.1)
     - 350.0 (-0.2) / 275.8 (+0.1)
   * - ``ord_out_*``
     - clock to output, latest / earliest
     - 782.5 (+0.2) / 445.4 (+0.0)
     - 402.0 (+0.2) / 232.0 (+0.1)
   * - ``cxl_valid``, ``cxl_data``
     - clock to output, latest / earliest
     - 666.2 (+0.6) / 436.8 (+0.2)
     - 339.2 (-0.2) / 231.2 (-0.0)
   * - ``ring_out_*``
     - clock to output, latest / earliest
     - 708.7 (-0.1) / 495.2 (-0.1)
     - 371.3 (-0.2) / 264.0 (-0.1)
   * - ``tap_tdo``
     - clock to output, latest / earliest
     - 10373.6 (-0.3) / 10307.2 (-0.3)
     - 10190.0 (+0.1) / 10162.1 (-0.1)
   * - ``scan_out``
     - clock to output, latest / earliest
     - 779.8 (+0.7) / 452.6 (-0.1)
     - 394.9 (+0.2) / 232.2 (-0.0)

The slacks are those of the functional port delays counted from the clock edge at the pin. Sign-off counts the same delays
from the mean clock arrival at the registers, which the flat sessions measured at 330.8 ps (SS) and 178.3 ps (FF) for the 15,342
``core_clk`` registers, 250.6 and 138.1 ps for ``ring_clk`` and 132.8 and 75.2 ps for ``tap_tck``. Counted that way, an input's
setup slack is less and its hold slack more by that arrival, and an output's the other way round, which is why the input hold
slacks read negative here. ``kill_valid``, for example, has 543.0 ps of setup and -242.1 ps of hold slack here at SS, and so
212.2 ps and 88.7 ps against its budget.

Derate of the model
-------------------

A comparison with the model left without the derate, as a top that derates only its own cells would leave it, read the outputs 23 to
37 ps early on the latest edge and late on the earliest at SS, and 8 to 19 ps at FF, while the inputs already agreed
(``scripts/liberty_compare.py --no-model-derate``)::

   FAIL SS verdicts latest clock to output: model -36.9 ps from flat
   RESULT liberty against flat SS FF: 46 faults, tolerance 5 ps; FAIL

.. list-table:: Latest and earliest clock to output at SS, model less flat, ps
   :header-rows: 1

   * - ports
     - model without the derate
     - model derated as a cell
   * - ``ord_in_ready``, ``kill_ready``, ``kill_ack_*``
     - -33.8 / +27.0
     - -0.2 / +0.1
   * - ``ord_out_*``
     - -36.9 / +23.3
     - +0.2 / +0.0
   * - ``cxl_valid``, ``cxl_data``
     - -31.0 / +23.1
     - +0.6 / +0.2
   * - ``ring_out_*``
     - -33.8 / +25.8
     - -0.1 / -0.1
   * - ``scan_out``
     - -36.3 / +23.6
     - +0.7 / -0.1

The ratio is the derate: ``ord_out_valid`` is 559.7 ps late and 513.7 ps early in the model without the derate and 587.5 and
487.9 ps flat, that is 1.05 and 0.95 times. The model's delay arcs (clock to output) are written without the 5% derates of the
constraints, while its setup and hold arcs have them, since the inputs agree whether the model is derated or not. A cell derate
does not touch check arcs. So the views are right as they are, provided the top derates the block instance by 5% early and late
like its own cells, which a global ``set_timing_derate`` does, and leaves its check arcs alone. ``flow/views.tcl`` is unchanged.
With the same ``BUFx2`` driving every input at the top, the inputs agree within 3.3 ps, which also shows that the model does not
count the driving cell a second time. That is why ``flow/views.tcl`` reads the constraints with ``set_driving_cell`` made a
no-op.

Single ports
------------

The largest difference at one port is the hold slack of ``scan_in[2]``, 9.1 ps better in the model at SS (6.7 ps at FF), while
the group's worst port agrees within 0.6 ps. That pin runs a long wire to its first buffer, 13.8 fF in all, and two effects
meet there. The model folds the wire into the pin capacitance, so the top's driver reaches the pin 9.4 ps sooner than into the
same wire as an RC net, which is pessimistic for hold. The model's hold arc for the pin is 18.5 ps shorter than the flat
requirement from the pin to its register (``u_live_table.g_bank[1].u_bank.state1[174]``), which is optimistic, and that part
was not traced to its cause. A top should therefore keep about 10 ps of hold margin at the scan inputs. ``tap_tms`` is 5.8 ps
pessimistic in the model, where its worst hold check lands on a falling-edge TAP register, and was not traced further.

Not checked
-----------

Only the functional mode was compared, since the views are written from ``constraints/func.sdc`` alone. The flat sessions left
four full-adder outputs (``CON``) without parasitics, none of which has a load. One SPEF served both corners (see the integration
notes). The figures above are of the run r4 layout. The comparison was repeated on the layouts of runs l5, r6 and l7
below, the last the same as that of run r7.

On the layout of runs l5 and r5
-------------------------------

``make liberty-compare`` on the views of the flow of commit 51cd19b (the layout that run r5 judges; its routed DEF is the same
file) passed with no fault at a tolerance of 5 ps. The derated model agreed with flat timing within 1.7 ps in every port group
at SS and FF (ring inputs' setup slack, -1.6 ps at SS and -1.7 ps at FF). The largest difference at one port was the hold slack
of ``tap_tms``, 5.5 ps lower in the model at SS, and that of ``ord_in_data[1]``, 4.9 ps higher at FF. The mean clock latency at
the registers was 325.1 ps (SS) and 173.5 ps (FF) for ``core_clk``, 237.8 and 131.0 ps for ``ring_clk`` and 131.4 and 75.0 ps
for ``tap_tck``.

On the layout of run r6, and with the input cells at their pins
---------------------------------------------------------------

On the views of run r6 (commit e4d8e45) ``make liberty-compare`` failed: the inputs ``ord_in_*`` and ``kill_*`` read 6.3 ps
less setup slack in the model than flat, at SS and at FF, at ``kill_valid``. Every other group agreed within 1.6 ps. That
input's buffer stood 87 um along the edge from its pin, and the 16.6 fF of wire between them is a resistive net in flat timing
but a lumped pin capacitance in the view. The cause, and the change of commit 60a8491 that puts each input's single load at its
pin, are in the record of run r6.

On the flow of that commit (run l7) the comparison passed, and every group agreed within 0.8 ps at both corners (hold slack of
the order, retire and scan inputs at SS). The largest difference at one port was again the hold slack of ``tap_tms``, 5.7 ps
lower in the model at SS and 2.6 ps at FF, on the pessimistic side. The mean clock latency at the registers was 344.2 ps (SS)
and 185.3 ps (FF) for ``core_clk``, 235.6 and 128.5 ps for ``ring_clk`` and 143.5 and 78.8 ps for ``tap_tck``.

On the views of run r8 (the release runs on commit 4fd3855, the same files as those of runs l7 and r7), ``make
liberty-compare`` gave the same table: 0 faults, every port group within 0.8 ps at SS and FF, and ``tap_tms`` 5.7 ps
pessimistic in hold at SS.
