Run l8: clock trees through the gates, and setup and hold back to release 1.0's margins
=====================================================================================

The first layout of the gated RTL (flow of commit ec69add, trees from BUFx2 up, the repair margins of release 1.0) placed at
54.06% starting utilization, inside the band of the frozen outline, and its scan stitch put every gated flop in its group
(16 chains of 1,016 to 1,017, 988 to 989, 926 to 927 and 930 to 931 flops, chain check passed). Its timing fell short: setup
reached only +3.2 ps at SS after repair, against release 1.0's flow figure of +42.2 ps.

Cause
-----

The worst path ran from ``u_verdict.s2_data[3]`` to ``u_live_table.chk_busy``, with the launch flop clocked at 410 ps and the
capture flop at 359 ps at SS. The group trees had taken BUFx2 and BUFx3 into their trunks (``clkbuf_4_4__f`` and
``clkbuf_leaf_142`` of group 0, 45 and 52 ps each), which spread each group's flops over 86 to 94 ps at SS, against 75 to 80
in release 1.0. The enables of the bank gates add paths of their own: they are timed against the gate's clock pin, which the
root tree clocks a gated branch (about 60 ps) earlier than the flops, and ``u_verdict.out_data[9]`` reached a bank gate's
``ENA`` with 9 ps to spare. Hold buffers sat at the D pins of both worst paths (``hold17151``, 51 ps), put there for the
capture-mode paths between groups, whose FF hold slack was 33 ps with them.

Fix
---

The trees are built through the gates, the gated nets first and then the group roots, which balance each gate's branch
with the group's ungated flops. Tree buffers start at BUFx4. Repair aims at 45 ps of setup after the tree and 40 ps at
global route, and hold repair keeps that setup slack while it aims at 17 ps at FF.

Trials
------

Every trial started from the same placement. The first five ran on four threads and the last three on the flow's eight, so
only the last three match what ``make`` builds.

.. list-table::
   :header-rows: 1

   * - trial
     - tree buffers
     - setup margins (repair, global route)
     - hold margin at global route
     - setup after repair
     - setup and FF hold at global route
     - setup and FF hold, final
   * - a
     - BUFx2 up
     - 10, 5
     - 5
     - +3.2
     - not run
     - not run (an earlier session's run of this set: +17.2, +9.1)
   * - b
     - BUFx2 up
     - 45, 40
     - 5
     - +18.9
     - +57.8, +10.9
     - +51.8, +10.1
   * - c
     - BUFx4 up
     - 10, 5
     - 5
     - +10.4
     - +20.4, +11.2
     - not run
   * - d
     - BUFx4 up
     - 45, 40
     - 5
     - +24.6
     - +64.8, +11.3
     - +60.6, +6.9
   * - e
     - BUFx4 up, gated leaves cut to BUFx4 and BUFx6f
     - 45, 40
     - 5
     - +9.1
     - +52.1, +9.2
     - not run
   * - f (8 threads)
     - BUFx4 up
     - 45, 40
     - 15, setup not kept
     - +24.6
     - +19.3, +9.4
     - stopped
   * - g (8 threads)
     - BUFx4 up
     - 45, 40
     - 12, setup kept
     - +53.2
     - +58.9, +12.2
     - +67.9, +6.8
   * - h (8 threads)
     - BUFx4 up
     - 45, 40
     - 17, setup kept
     - +53.2
     - +58.8, +16.1
     - +59.2, +8.5

All figures are the flow's own, in ps, worst over the four modes. Sign-off's power check gave 39.96 mW in the functional peak
for trial b and 40.42 mW for trial g (release 1.0: 54.4 mW).

Trial e cut the BUFx12f leaves that the tree builder gives each gated branch down to the size of their loads, before the
group trees were built. The gated branches then took longer and spread wider, and setup fell by 13 ps at global route.
Since those leaves switch only when their gate opens, we kept the builder's leaves. Trial f let hold repair take setup
slack freely, after the tree and at global route, and setup fell to +19 ps at global route, where trial d had +65. Hold
repair now keeps the setup margin in both stages, which alone took setup after repair from +24.6 to +53.2 ps. Detailed routing took 5 to 8 ps
of FF hold, on scan paths (QN to SI) from gated flops in bank 7 to ungated flops of the sweeper and the live table, which
the routed trees clock about 37 ps apart. A hold margin of 17 ps at global route leaves +8.5 ps after routing.

Layout of trial h
-----------------

Trial h is the committed flow (commit 0f77f58). From its reports: 26,810 um2 of cells at global route (59% of the core),
176 clock gates, setup +59.2 ps at SS and hold +8.5 ps at FF in every mode, and shift group offsets of 344.0 ps at FF
(own check, limit 300).

Not judged here: clock-pin slew, IR drop and the other sign-off checks, which run r9 covers.
