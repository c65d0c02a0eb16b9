Integration notes
=================

``bisha_ksg`` checks every order of one client port group against the kill switches of its firm, desk, account, symbol and
session, and sends one cancel for each live order under a node once that node is killed. It is a flat ASAP7 block at 1.03125 GHz
with 14 SRAM macros, and the gateway chip places four copies of it in a row along the session crossbar.

This page describes the current design, release 1.1 with the reset handshake mends, and its layout of run r12, which was built
from the RTL, constraints and flow scripts of commit 2c5cd66. Run r12 gives ``SIGNOFF PASS`` in the functional peak and in the
shift workload, and the own checks pass; the design has not been released. The figures on this page come from run r12 unless another run is named. Release 1.1 (commit
251b219, runs r9 to r11) carries the faults of rows DR-16 to DR-18 of :doc:`design_review`, which this design mends, and the
figures of its layout are kept in the run records. The limits are listed under `Known limitations`_.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/flow/views/``. The constraints to hand over are the flat SDC files of the
four modes written there, not the files under ``constraints/``, which source each other and a Tcl file installed with the
sign-off command.

=========================  ===============================================================  ===================================
view                       file                                                             state
=========================  ===============================================================  ===================================
layout                     ``bisha_ksg.gds``                                                written; routing, DRC and LVS
                                                                                            clean (run r12)
abstract                   ``bisha_ksg.lef``                                                written
timing model, SS and FF    ``bisha_ksg_SS.lib``, ``bisha_ksg_FF.lib``                       written, one corner a session;
                                                                                            compared with flat timing (r12)
netlist                    ``bisha_ksg.v``                                                  written; BIST passes on it (r12)
parasitics                 ``bisha_ksg.spef``                                               written, one file for SS and FF
constraints                ``bisha_ksg.func.sdc``, ``.shift.sdc``, ``.capture.sdc``,        written
                           ``.bist.sdc``
south pin order            ``bisha_ksg.pin_order.txt``                                      written and checked against
                                                                                            ``constraints/crossbar_pin_order.txt``
shift-group offsets        ``bisha_ksg.offsets_SS.txt``, ``bisha_ksg.offsets_FF.txt``       written and checked against 300 ps
=========================  ===============================================================  ===================================

The pin order file lists every pin on the south edge from west to east with its layer, its x position in um and its place in
the crossbar's order. ``make pin-order`` writes it from the routed DEF and fails unless exactly the listed pins lie on the
south edge in the listed order. The offsets files give the earliest and latest shift edge at the flops of each scan group, each
group's offset, the smallest offset, the lead of the last delay-line edge on the ``scan_en`` change and the time that
``scan_en`` has to spare at the scan flops before the protocol's next edge, written by the own check of `Shift-group offsets`_
on the routed layout and its SPEF.

There is one SPEF for both corners, since the ASAP7 kit has a single set of extraction rules. The corners differ in the cell
libraries alone, so the top reads the same file with the SS and the FF Liberty.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

The timing model carries the functional mode only, since it is written from the functional constraints. Its clock-to-output
arcs are written without derates and its setup and hold arcs with them. The top must therefore derate the block's instance by
5% early and late like its own cells, as a global ``set_timing_derate`` does, and must not derate its check arcs. Its inputs
expect the top's own driver, since the model was written with no driving cell.

Used that way, the model agrees with flat timing of the routed block on run r12's views (``make liberty-compare``, no
fault at its 5 ps tolerance):

====================================================================  ========  ========  ==============
figure                                                                flat      model     difference
====================================================================  ========  ========  ==============
every port group at SS and FF                                                             0.7 ps at most
largest at one port (``scan_out[15]``, latest clock to output, SS)    822.3 ps  823.6 ps  1.3 ps
hold slack of the TAP inputs (``tap_tms``, ``tap_tdi``), SS           -15.2 ps  -15.9 ps  0.7 ps
====================================================================  ========  ========  ==============

On earlier layouts the model read 5.7 ps of hold slack apart at ``tap_tms`` (release 1.0), and a model left without the derate
read the outputs 23 to 37 ps too early and gave 9.1 ps of hold in its favour at ``scan_in[2]`` (run r4, run record *Liberty
views against flat timing*). The top should therefore keep about 10 ps of hold margin at the scan and TAP inputs. ``make
liberty-compare`` repeats the comparison on the current views.

The port budgets below count from the mean clock arrival at the block's registers. To turn them into delays at the block's
pins, add that arrival:

============  ========  ========
clock         SS        FF
============  ========  ========
``core_clk``  383.2 ps  207.0 ps
``ring_clk``  232.9 ps  128.9 ps
``tap_tck``   138.1 ps  77.1 ps
============  ========  ========

For example, an ``ord_in_*`` input with 390 ps of budget at SS may arrive at the pin up to 773.2 ps after the ``core_clk`` edge
at the pin.

Outline and pins
----------------

The block is a rectangle of 272.214 x 171.180 um (46,598 um2), whose long south edge abuts the crossbar, with its origin at the
south-west corner. The outline was frozen with the RTL and is derived in :doc:`floorplan` (section "Outline"). Signals use M1 to
M7, while M8 and M9 carry only the supply grid, so chip-level routing over the block must stay off those two layers.

=====  =====  ==============================================================================================================
edge   layer  pins
=====  =====  ==============================================================================================================
south  M5     the 538 crossbar pins in the order below, west to east, from x = 36.540 to 270.924 um
west   M4     ``ring_in_valid``, ``ring_in_data[15:0]``
east   M4     ``ring_out_valid``, ``ring_out_data[15:0]``
north  M5     the four clocks, the three resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and the other TAP pins,
              0.48 um apart in the middle of the edge
=====  =====  ==============================================================================================================

The crossbar pins are spread evenly and each is put on the nearest M5 track (48 nm pitch), so neighbours are 0.432 um apart and
0.48 um at 50 places (run r12's pin order file, as on the layouts of runs r4, l5 and r7). On the south edge every bus runs from
bit 0 in the west upwards, in these groups:

==============================================================================================  =====  ====================
pins, west to east                                                                              count  lies below
==============================================================================================  =====  ====================
``ord_in_valid``, ``ord_in_ready``, ``ord_in_data``, ``ord_out_*`` (valid, data, verdict)       267    the verdict pipeline
retire port *p* = 0 to 3, each ``ret_valid[p]`` then ``ret_data[16p+15:16p]``                   68     the middle
``kill_valid``, ``kill_ready``, ``kill_data``, ``kill_ack_valid``, ``kill_ack_data``            67     the middle
exchange port *p* = 0 to 3, each ``cxl_valid[p]``, ``cxl_data[32p+31:32p]``, ``cxl_credit[p]``  136    the cancel queues
==============================================================================================  =====  ====================

With the four copies side by side, the ring enters each copy in the west and leaves it in the east, so the east pins of one copy
face the west pins of the next. A frame passes a node in two ring cycles and is served by the first node that sees its hop count
at 0. Counting the copies from 0 in ring order after the host, copy *k* is therefore reached with hop count *k*.

Clocks
------

============  ==========  ==============  ==================================================================
clock         period      modes           relation
============  ==========  ==============  ==================================================================
``core_clk``  969.697 ps  func, bist      clocks every port on the south edge
``ring_clk``  4 ns        func, bist      asynchronous to ``core_clk``
``scan_clk``  5 ns        shift, capture  the tester's clock, takes the place of ``core_clk`` and ``ring_clk``
``tap_tck``   20 ns       all             asynchronous to every other clock
============  ==========  ==============  ==================================================================

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps. Every crossing between the asynchronous clocks is a
toggle handshake, the BIST start request or a status word behind two-flop synchronizers, bounded by one core period in the
functional clocking. A reset of one side moves no signal that the other side could read as a request or an answer.

Inside the block the core logic is split into four shift groups with a clock root each. Each group holds two of the eight
live-order banks. Group 0 also holds the verdict pipeline, the flags and the account and symbol macros, group 1 the counters,
group 2 the kill manager, and group 3 the rest of the live-order table, the sweeper, the cancel ports and the BIST controller.
In functional operation every group root takes ``core_clk`` through its clock mux, and the ring node takes ``ring_clk``.
With ``test_mode`` at 1 the roots take ``scan_clk`` instead, group 0 directly and groups 1 to 3 through delay lines of 12, 26 and 43 buffer stages, which stagger the shift edges.
The ring node then shares group 3's line. The lines are in only while ``scan_en`` is 1, so capture edges reach all groups
together. A clock mux may change its select only while both of its clocks are low, so ``test_mode`` must change only while
``core_clk``, ``ring_clk`` and ``scan_clk`` are all low. Shift leaves arbitrary state in every flop, so a core and a ring reset
must follow a return to functional mode.

The ``core_clk`` trees reach the flops of the four groups at the times below after the edge at the block's clock pin. Each
range runs from the earliest early to the latest late arrival, both with the 5% derates. The figures come from static timing
of run r12's routed netlist with its SPEF in the functional mode, and the flow's own clock report of the run agrees within
0.7 ps. On average the edge reaches a flop 383 ps after the pin at SS.

=====  =================  =======  =================  =======
group  SS                 SS skew  FF                 FF skew
=====  =================  =======  =================  =======
0      302.3 to 393.2 ps  90.8 ps  165.0 to 212.4 ps  47.5 ps
1      355.6 to 443.1 ps  87.5 ps  190.2 to 235.8 ps  45.6 ps
2      358.2 to 448.8 ps  90.5 ps  198.5 to 246.9 ps  48.4 ps
3      342.3 to 429.8 ps  87.6 ps  186.1 to 233.3 ps  47.1 ps
=====  =================  =======  =================  =======

176 of the tree's branches run through clock gates, whose clock pins see the edge 57 to 149 ps (SS) and 30 to 85 ps (FF)
before the flops behind them. The Liberty views carry these latencies in their arcs, so the top balances its own tree to the
block's clock pin alone.

Resets
------

Each of the three resets is active low, asynchronous at its pin and synchronized inside the block. ``rst_n`` must be held low for
at least two core cycles, ``ring_rst_n`` for at least two ring cycles and ``tap_trst_n`` for at least two core cycles. The reset
pins carry no port budget. Inside the block each is bounded to its synchronizer by one period of its own clock.

``rst_n`` clears the core. Its outputs go quiet from the third edge after the pin is sampled low, and ``ord_in_ready`` and
``kill_ready`` stay 0 until the account table and symbol flags have been cleared. Counting from the first edge *P* that samples
``rst_n`` high, ``kill_ready`` is 1 from cycle *P+258* and ``ord_in_ready`` from cycle *P+259*. Retires and credits are ignored
until the cycle before the one in which ``kill_ready`` is first 1, and every credit counter starts again at 0, so the exchange
side must send its credits again after a core reset. ``ring_rst_n`` clears only the ring node, and ``tap_trst_n`` only the TAP.
The full effect of each reset is specified in :doc:`interface`, section "Resets".

Port timing budgets
-------------------

The specification grants the crossbar side the following share of each period. The figures are external delays, counted from
the mean clock arrival at the block's registers, and every minimum is 0.

============================  ==============  ==========  ===========
ports                         modes           input, max  output, max
============================  ==============  ==========  ===========
``ord_in_*``, ``kill_*``      func, bist      390 ps      485 ps
``ord_out_*``                 func, bist                  435 ps
``ret_*``                     func, bist      485 ps
``cxl_*``                     func, bist      485 ps      485 ps
``ring_*``                    func, bist      1.6 ns      1.6 ns
``tap_*``                     all             5 ns        5 ns
any other port                func, bist      485 ps      485 ps
every port but the TAP        shift, capture  1 ns        1 ns
============================  ==============  ==========  ===========

In shift and capture each port is timed on the root of the group that holds its registers, as listed under
`Shift-group offsets`_, so the tester must strobe the ports of each group with that group's offset.

The budgets assume that a ``BUFx2_ASAP7_75t_R`` drives every input and that every output sees 5 fF, with derates of 5% on cells
and nets and 10% on the macros. Every port that switches has a buffer of its own inside the block, and each input's first cell
stands at its pin. A heavier load or a weaker driver on the crossbar side takes time out of these budgets.

Power and supply
----------------

Power is estimated for two workloads. The functional peak runs a full sweep while an order arrives every cycle and every retire port
is busy. The scan shift workload toggles every scan flop at half rate with the macros disabled. The block's total is given below
the bump pattern. The macros are charged the stated figures below, which are estimates at the core clock.

======================  ================  =====  ===========  ============
macro                   use               count  each, peak   each, shift
======================  ================  =====  ===========  ============
``fakeram_256x64``      live-order banks  8      2.0 mW       0.13 mW
``fakeram7_256x256``    account table     1      5.0 mW       0.13 mW
``fakeram7_64x256``     symbol flags      1      3.5 mW       0.13 mW
``fakeregfile_128x64``  cancel queues     4      1.2 mW       0.13 mW
======================  ================  =====  ===========  ============

The 14 macros come to 29.3 mW in the peak workload and 1.8 mW, their leakage alone, in shift.

The chip's bumps lie on a 50 um grid starting 25 um in from the block's south-west die corner, VDD and VSS alternating in a
checkerboard. Each bump column has two bundles of three 2 um M9 straps on a 4.4 um pitch below it, VDD centred 7 um west of the
bump centre and VSS 7 um east, so every bump lands on a bundle of its own net. The bumps that land on the block are listed in
``signoff/bumps.toml``, which ``make bumps`` regenerates from the floorplan. The specification allows a static drop of 3% of the
supply at 1.25 times each workload's power, which is 2.4% at the measured power, the figure that sign-off checks. The estimate
in :doc:`floorplan` (section "Power grid") was about 1.4%. The current design measured 40.1 mW in the functional peak
and 13.2 mW in shift (run r12), and a static drop of 1.30% (VDD) and 1.99% (VSS) in the peak and 0.41% and
0.50% in shift. Release 1.0, without clock gates, measured 54.4 mW and 22.7 mW (run r7). These figures rest on the stated
macro powers. A chip with four copies should budget about 160 mW for them in the functional peak.

In the functional peak the registers draw 4.6 mW, the clock trees 3.6 mW, the combinational cells 2.2 mW, the 5,175 hold buffers
0.19 mW and the 176 gates 0.06 mW (run r12, ``scripts/power_classes.py``). A workload whose orders spread over more of the
live-order table opens more of the bank gates, so the peak figure holds for the specification's workload and can be higher under
traffic that touches many row groups in every cycle.

Scan
----

The block has 16 scan chains, four in each shift group, with chain *c* in group *c*/4 between ``scan_in[c]`` and ``scan_out[c]``.
The TAP flops are not scanned. The chains are stitched by location after the first global placement (:doc:`floorplan`, section
"Placement, clock trees and routing").

Shift runs with ``test_mode`` and ``scan_en`` at 1 and ``scan_clk`` at 5 ns. The tester skips two pulses around every
``scan_en`` change and changes ``scan_en`` where the first skipped pulse would have fallen, so ``scan_clk`` is low for a whole
period before and after the change. A delayed shift edge still in a line would otherwise clock a group once too often, and
``scan_en``, whose buffer tree sign-off does not time, needed up to 2.41 ns at SS to reach every scan flop on the layout of run
r4. The full protocol and its margins are in :doc:`ring_and_test`, section "Scan protocol".

The design has 176 clock gates (:doc:`specification`, section "Clock gating"), each an ``ICGx1`` whose test enable is
``scan_en``. In shift every gate passes the clock, so the chains, their lengths and the shift power are those of release 1.0,
and the flops behind a gate belong to their group's chains like any other. In capture the functional enables decide, so a
pattern captures into a gated flop only if its gate's enable is 1 in that cycle, and ATPG must model the gates (an integrated
clock gate with its latch). The gates' test enables hang on the ``scan_en`` tree with the scan flops' SE pins, 15,622 pins in
all on the layout of run r12 (the SE pins of 15,446 scan flops and the 176 gates' test enables), besides the bypass selects of
the three delay lines. The own check of the group offsets times them against the protocol's next edge.

Memory BIST
-----------

All 14 macros are tested in parallel by a March C- run, started and read through the TAP. The tester selects the MBIST_CTRL
instruction and shifts a 1 through Update-DR to start the run, then selects MBIST_STATUS, polls it until the done bit is set and
reads the fail bits. The instruction codes and the status layout are in :doc:`interface`, section "Test access port". The run
uses the functional clocking, so ``core_clk`` must run and ``rst_n`` must be high. It ends within 4,000 core cycles, and the core
then restarts as after a core reset, so the exchange side must send its credits again here too.

The bench's ``bist`` run passes on the routed netlist of run r12 (``make bist-netlist``). The ready outputs fall at the start
and rise again after the restart 2,819 core cycles later. A stuck bit put into cancel queue 2 was reported in its fail bit on
the netlist of run r4 (run record *Memory BIST on the routed netlist*), and that case was not repeated on run r12.

Shift-group offsets
-------------------

The offset of a group is the delay of its shift edge at its flops after that of group 0, with ``scan_en`` at 1. The shift edges
of successive groups must be at least 300 ps apart at the group flops. The ring root is fed from group 3's line and counts with
group 3. The figures below come from shift-mode timing of the routed layout of run r12 with extracted parasitics and the 5%
derates, as ``make views`` writes them into ``bisha_ksg.offsets_SS.txt`` and ``bisha_ksg.offsets_FF.txt`` with each group's
earliest and latest edge. Each is the earliest edge at a flop of the group less the latest edge at a flop of the group before.
The own check of the same name (``make own-checks``) judges the same figures.

=========  ===========  ==========================================  ===============  ===============
group      line stages  ports                                       offset, FF       offset, SS
=========  ===========  ==========================================  ===============  ===============
0          none         ``ord_in_*``, ``ord_out_*``, chains 0 to 3  reference        reference
1          12           chains 4 to 7                               419.0 ps         851.6 ps
2          26           ``kill_*``, chains 8 to 11                  379.4 ps         738.3 ps
3          43           ``ret_*``, ``cxl_*``, ``ring_*``, chains    308.9 ps         612.7 ps
                        12 to 15
=========  ===========  ==========================================  ===============  ===============

At FF, group 3 clears the 300 ps by 8.9 ps, against 29.5 ps on release 1.1's layout (run r10).

Known limitations
-----------------

* Synthesis gave about twice the estimated 50,000 cells. Most of the excess is the state of 2,048 handles in flops, and the
  outline is larger than first estimated in both directions.
* Four of 30 drawn mutants survive the release 1.0 bench, which is what sign-off counts at a release (the bar is 26 caught).
  The extra bench catches two of them. The other two are the group 1 bypass select, which only a simulation with cell delays
  could see, and a completion end during initialization, which a proof answers (run r12).
* At FF the shift edges of groups 2 and 3 are 308.9 ps apart at their flops, 8.9 ps over the 300 ps that the specification
  asks (run r12). A layout change that moves group 3's tree can take this margin.
* In shift, group 3's last delayed falling edge reaches its bypass 220.5 ps (SS, run r12) before the point where the test
  protocol changes ``scan_en``, against a derived need of 50 ps. Sign-off holds ``scan_en`` by case analysis in every mode, so
  its tree is timed only by the own check of the group offsets. On run r12 that check left 4,601.1 ps at SS, a margin that
  rests on the protocol's second dead cycle.
* Each account or symbol command, each release completion at those levels and each account write from the ring holds off orders
  for three cycles.
* When a pass ends with several waiting releases, ``kill_ready`` stays low while they complete, up to six cycles each.
* After a handle is reused on the same exchange port, an old queue word can send the new order's cancel early. The cancel is still
  the only one and on the right port, but that pass's cancels then leave out of ascending order.
* The four cancel ports share one queue fetch port, so with short words on every port each port fetches only every fourth cycle.
* ``ring_in_valid`` passes one gate before a register, which leaves 2.4 ns after its 1.6 ns budget.
* While a BIST run is busy, a capture of MBIST_STATUS may mix bits of two cycles. Once done is set the bits are stable.
* March C- with a solid background finds no coupling between bits of one word, no retention faults and no faults that need both
  ports of a cancel queue in one cycle.
* Counter wrap-around at 2\ :sup:`32` has not been simulated.
* The unit assertions check single-cycle conditions only. The kill invariant, the release timing and the sweep record order rest
  on simulation, and two guards for the cycle in which two synchronizers resolve differently are exercised by no bench.
