Memory BIST on the routed netlist
=================================

The memory BIST is started and read through the TAP only, so a chip test program sees nothing but its pins. We ran the
testbench's ``bist`` run on the routed netlist of run r4 (the flow of commit e0f04b9 with the grid of three M9 straps a bundle,
commit 00d4645) with ``make bist-netlist`` at commit 39a7e22. ``scripts/sim_netlist.py`` copies the netlist for the kit's
regular-threshold cell models (17,749 low-threshold cells renamed, 133,630 fill, decap and tap cells dropped), and the
simulator runs it from all-X in four states with the macros' own models, seed 1, without the cells' timing.
``scripts/bench_result.py`` then judges the log.

The run brings the core up, fills it with traffic until 461 orders are live and nodes are killed, starts BIST through
MBIST_CTRL, offers orders, kills, retires and credits while it runs (all must be ignored), polls MBIST_STATUS until done, and
checks that the core restarts empty and serves traffic again.

.. list-table::
   :header-rows: 1

   * - run
     - BIST, core cycles
     - run length, core cycles
     - errors
     - result
   * - ``make bist-netlist``
     - 2,819
     - 10,720
     - 0
     - pass
   * - the same with ``BIST_PLUSARGS=+sram_fault=queue2``
     - 2,819
     - 10,720
     - 1
     - fail, as it must

::

   RESULT bench bist: bist_cycles 2819, 10720 core cycles in all, simulator exit 0; PASS

The BIST figure counts from the edge at which ``ord_in_ready`` and ``kill_ready`` fall at the start to the edge at which they
rise again after the tables are cleared, so it contains the restart. It is within the specification's 4,000 cycles. The second
row puts a stuck bit into cancel queue 2. The status then read 08006 (done, fail, and the fail bit of queue 2), and the bench
and the target failed::

   BENCH FAIL: cycle 8157: bist: status 08006, expected done and passing

Only the ``bist`` run was simulated here, from one seed and without timing. The fault cases of ``bist_fault`` and the other
runs of the bench were not run on this netlist in this record. The run was repeated on the netlists of runs l5, r6 and l7
below, the last the same as that of run r7.

On the routed netlist of the flow of commit 51cd19b (the layout of runs l5 and r5), ``make bist-netlist`` passed the same way:
BIST took 2,819 core cycles of a run of 10,720, with no error (29,775 low-threshold cells renamed, 133,258 physical cells dropped).

On the routed netlist of run r6 (commit e4d8e45) and on that of run l7 (commit 60a8491, the same routed DEF as run r7),
``make bist-netlist`` passed the same way, each in 2,819 core cycles of a run of 10,720 with no error.

On the routed netlist of run r8 (the release runs on commit 4fd3855, the same file as that of runs l7 and r7),
``make bist-netlist`` passed the same way, in 2,819 core cycles of a run of 10,720 with no error.
