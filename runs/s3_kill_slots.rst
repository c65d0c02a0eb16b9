Run s3: choosing KILL_SLOTS from the synthesis count
====================================================

The specification estimates the block at about 50,000 placed instances and lets ``KILL_SLOTS`` (kills matched per sweep pass)
move between 2 and 8 to come nearest that figure. We synthesized the RTL of commit d22ed19 at the slow corner with three values
of the parameter, changing only the top's parameter (it was 4 in that commit).

.. list-table::
   :header-rows: 1

   * - ``KILL_SLOTS``
     - cells
     - registers
     - area (um2)
   * - 2
     - 94,585
     - 15,529
     - 23,233
   * - 4
     - 96,557
     - 15,552
     - 23,367
   * - 8
     - 97,030
     - 15,637
     - 23,636

The parameter moves the count by about 2.5%. The size comes from the live-order table, where the state and exchange port of
2,048 handles (8,192 flops) are updated by the accept port, four retire ports, the sweep match and four emitters in one cycle.
A unit synthesis of the live table alone gave about 69,500 cells. So every allowed value leaves the block near twice the
estimate, and we set ``KILL_SLOTS`` to 2, which comes nearest. The function is unchanged and the kill rate scales with the
parameter.

With ``KILL_SLOTS`` at 2 the workload run measured ``kills_per_kcycle`` 7.619 against the uncontended 7.81, an efficiency of
0.975 (limit 0.70). The runs workload, starve, release, one_bank, rmw and reuse passed in Verilator at that value before the
commit. The placement of run p2 (``KILL_SLOTS`` 4) had 43.7 ps of setup slack with ideal clocks, so the smaller sweeper is not
needed for timing. It was chosen for size alone.
