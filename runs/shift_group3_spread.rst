Group 3's clock spread in shift and the ring-node root
======================================================

In shift, the clock edges at group 3's flops spread over about 0.8 ns at SS, counted the way the own check of the group
offsets counts them: the earliest edge with the early derate to the latest edge with the late derate. We timed the
routed layout of run r4 in OpenROAD's timer with its extracted parasitics, the shift constraints and the SS and FF
libraries. The figures below are from that layout, and they agree with run r3's own-check report to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - flops
     - count
     - earliest, SS
     - latest, SS
     - earliest, FF
     - latest, FF
   * - group 3 on its own root (``u_clk_mux_g3``)
     - 3,603
     - 3,433.8 ps
     - 4,175.0 ps
     - 1,715.3 ps
     - 2,059.1 ps
   * - ring node on the ring root (``u_clk_mux_ring``)
     - 120
     - 3,363.7 ps
     - 4,048.6 ps
     - 1,679.0 ps
     - 1,989.5 ps
   * - group 3 as the check counts it
     - 3,723
     - 3,363.7 ps
     - 4,175.0 ps
     - 1,679.0 ps
     - 2,059.1 ps

Cause
-----

Most of the 811 ps is not skew between the two trees. Both muxes take the output of group 3's delay line and reach their
outputs within 1.1 ps of each other (3,198.7 and 3,197.6 ps, earliest at SS). The 43 stages ahead of that point carry
the early and late derates and the Liberty's smallest and largest pin loads, which put 640 ps between the earliest and
latest rising edge at the end of the line at SS. That part is common to every flop of the group, and the timer's
reconvergence credit takes it off every path inside the group (289.6 ps at FF on the hop shown below). It is why group
3's own flops span 741.2 ps.

The skew comes from the ring's tree. The tree builder gave group 3's root 3,603 sinks, 143 buffers in five levels and
285 to 300 ps of latency, and the ring root 120 sinks, 15 buffers in five levels and 212 to 214 ps (its own report at
the cts stage). On the routed layout the mean latency from mux output to flop is as follows, which puts the ring's flops
70 ps (SS) and 36 ps (FF) ahead of group 3's earliest.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tree
     - SS, early
     - SS, late
     - FF, early
     - FF, late
   * - group 3 root to its flops
     - 242.6 ps
     - 285.5 ps
     - 135.6 ps
     - 157.6 ps
   * - ring root to its flops
     - 167.0 ps
     - 196.0 ps
     - 94.9 ps
     - 110.1 ps

Cost
----

We traced each ``hold*`` instance through the netlist to the flops at both ends of its paths, and counted it against the
ring root when a ring flop sits at one end and a flop of another root at the other. Of the 4,231 hold buffers
(351.9 um2) that the repair stage of run r4 inserted, 116 (9.6 um2) lie on paths launched by ring flops. Twelve
(1.1 um2) are on the four chain hops from ring flops into group 3 (``SI`` pins, shift), and 104 (8.5 um2) are on capture
paths into group 1, where the counters take the ring transfers and synchronize the ring's toggles. No capture path joins
the ring node to another group 3 flop, and none of these buffers is on a path into a ring flop. After global routing the
layout holds 5,084 hold buffers (416.0 um2), and 161 of them (13.0 um2) are on ring paths, 21 on the chain hops and 144
into group 1 (a few serve both).

One of the chain hops on the routed layout, in shift at FF, with its five hold buffers::

  1679.4 ^ u_ring_node.u_core_sync.g_bit[2].u_second/CLK (SDFHx1_ASAP7_75t_R)
  1733.2 v u_ring_node.u_core_sync.g_bit[2].u_second/QN (SDFHx1_ASAP7_75t_R)
  1806.7 v u_live_table.g_bank[6].u_bank.state1[128]$_SDFF_PP0_/SI, after hold18545 to hold20425
  2032.9 ^ u_live_table.g_bank[6].u_bank.state1[128]$_SDFF_PP0_/CLK
  -289.6   clock reconvergence pessimism
    46.0   slack (MET)

Change tried
------------

Commit 73a5eb2 made the cts stage measure the mean latency of group 3's tree and of the ring's tree once the trees are
built, and put ``BUFx4_ASAP7_75t_R`` cells behind the ring mux one at a time until the ring is within half a buffer of group 3. On the
placement of run r4 that took two buffers and left the ring 14.1 ps short by the placement estimate at SS. The buffers
carried the mux's name, so the rule that keeps the delay lines and muxes from repair kept them too. ``ring_clk`` got the
same delay in functional mode, where its ports count from the tree's mean arrival and its crossings ignore clock
latency.

We ran cts, repair, global routing, routing and the final stage three times from the placement checkpoint of run r4:
with the flow as committed (baseline), with the change, and with two unconnected ``BUFx4_ASAP7_75t_R`` cells placed at
the ring mux instead (placebo), which shows how far the same disturbance of the placement moves the results on its own.
Our baseline repair wrote a netlist identical to run r4's, so the baseline took run r4's global-route checkpoint from
there. Routing and the final stage used the routing script of commit 51cd19b in all three, so their figures differ from
run r4's. Spread is group 3's earliest to latest edge in shift, from the flow's clock report.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - baseline
     - change
     - placebo
   * - group 3 spread in shift, SS, repair (estimate)
     - 814.6 ps
     - 759.0 ps
     - 814.3 ps
   * - group 3 spread in shift, SS, final (extracted)
     - 814.6 ps
     - 757.9 ps
     - 815.9 ps
   * - group 3 spread in shift, FF, final
     - 379.8 ps
     - 350.5 ps
     - 380.6 ps
   * - offset of group 3 after group 2, SS, final
     - 699.7 ps
     - 757.1 ps
     - 700.0 ps
   * - hold buffers after repair
     - 4,231
     - 3,879
     - 4,253
   * - of them on ring paths
     - 116
     - 33
     - 109
   * - hold buffers after global routing
     - 5,084 (416.0 um2)
     - 4,783 (395.2 um2)
     - 5,160 (424.1 um2)
   * - of them on ring paths
     - 161
     - 66
     - 157
   * - ``func`` setup slack at SS, repair / global route / final
     - 0.2 / 25.3 / 22.5 ps
     - 2.2 / 17.7 / 16.2 ps
     - 0.2 / 48.9 / 47.0 ps
   * - hold slack at FF, every mode, repair / global route / final
     - 8.0 / 9.1 / 6.5 ps
     - 8.0 / 9.1 / 6.2 ps
     - 8.0 / 8.9 / 6.2 ps
   * - design area after global routing
     - 26,181 um2
     - 26,153 um2
     - 26,224 um2

The ring paths lost 95 of their 161 hold buffers, and group 3's spread in shift fell by 57 ps at SS and 29 ps at FF, most
of the ring's lead. The remaining spread is the line's own, which the timer credits back on every path. The buffers left
on ring paths go mostly into group 1, whose tree is not matched to the ring's. The total count fell by 301, of which
only the 95 can be laid on the change, since the placebo alone moved it by 76.

The ``func`` setup slack at SS came out 7.6 ps lower at global route and 6.3 ps lower at the final stage. Its worst
paths run in ``core_clk`` between the verdict pipeline and the live table, which the ring's clock does not reach, and
the placebo moved the same figure up by 24 ps. Hold at FF moved by 0.3 ps at most, as much as the placebo moved it. We
take both as the repair's own scatter and not as a cost of the change.

Not done: sign-off and the own checks on the new layout, the hand-off views, and a match of the ring's tree against
group 1's. The counts on ring paths come from the netlist's structure, so a buffer on a path that the constraints make
false in every mode would still be counted.

Decision: the change is not in the flow. It saves about 95 hold buffers (under 8 um2, 0.05% of the cell area) and makes
no check pass that failed. The ``flow/cts.tcl`` of commit 73a5eb2 holds it.
