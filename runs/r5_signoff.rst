Run r5: the whole sign-off from a clean checkout
================================================

Run r5 is ``make signoff`` on a fresh clone of commit 2c4d414 with an empty ``build/``: every stage from synthesis to the
hand-off views, then ``signoff run signoff/bisha_ksg.toml --record`` in the functional peak and in the shift workload, one after
the other, then ``make own-checks``. It started at 23:59 and ended at 03:20 UTC; the flow took 13 minutes and each sign-off run
about 90. The routed DEF is the same file as that of run l5 (same checksum), since the flow runs at a fixed eight threads.
``runs/signoff.csv`` holds the figures that the two runs recorded.

Result
------

Both workloads end in ``SIGNOFF FAIL`` on one check, ``clocks``, with 26 checks passed in each. The own checks pass 8 of 8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - peak
     - shift
   * - setup, worst of four modes at SS
     - +78.4 ps (func and bist)
     - the same layout and constraints
   * - hold, worst of four modes at FF
     - +3.7 ps
     - the same
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.42% / 2.12%
     - 0.55% / 0.62%
   * - power
     - 54.5 mW (macros 29.3 mW)
     - 22.8 mW
   * - routing, DRC (101 windows), LVS
     - clean
     - clean
   * - port skew at port registers, worst
     - 18.9 ps (``core_clk``, SS, at most 48.5)
     - the same
   * - clocks, SDC, constraints, exceptions
     - all judged; only clock-pin slew fails
     - the same
   * - bench, coverage, mutants, netlist simulation
     - pass; lines 99.8%, branches 99.8%, mutants 28 of 30
     - pass
   * - placed cells, cell area
     - 110,854, 14,979 um2 (57.5% of the core)
     - the same
   * - die, aspect
     - 46,598 um2, 1.590
     - the same

The shift-mode audit at SS, which had timed out in runs r2 and r3, finished within the doubled time-out (run a1), so the
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks were judged on a routed layout for the first time.

The failing lines
-----------------

::

    FAIL  clocks       55 of 59 items passed, 5400 s
        fail slew/func/TT: 101.67 ps (at most 60), u_live_table.g_bank[1].u_bank.slot_entry[2][50]$_DFFE_PP_/CLK; 214 of 15529 pins over

The same line stands for ``shift``, ``capture`` and ``bist``, since the clock network is the same in every mode at TT.

Cause and fix
-------------

The flow times SS and FF only and never saw the typical corner's 60 ps. With the project's own timing session the worst
clock pin read 101.8 ps at TT and 150.6 ps at SS. Its leaf, ``clknet_leaf_41`` of group 0, is a ``BUFx12f`` driving 32 flops
and the clock pins of banks 0 and 1 and of the symbol macro: 100 fF, three quarters of it in the three macro pins of 25 fF
each. The tree builder had sized the leaf for its flops (38.5 ps at SS after the tree), and the clock-tree stage then hung each
macro clock pin on its nearest leaf. Commit 44ebb2b gives each of the 18 macro clock pins a copy of its leaf's buffer instead,
fed from that buffer's input, so the macros keep the latency of the registers around them.

That flow, run l6, was judged without a whole sign-off run: no clock pin over 60 ps at TT (worst 33.3 ps, at a bank's clock pin)
or SS (48.7 ps) in the project's own timing session, no router violation, func setup +57.7 ps at SS and hold +6.5 ps at FF in
the flow's own report, 109,079 placed cells. The own checks passed 8 of 8 on it (offsets 361.8 ps at FF and 693.5 ps at SS, the
last line edge 218.6 ps ahead of the ``scan_en`` change, ``scan_en`` 4,143 ps ahead of the next edge at SS), BIST passed on its
routed netlist in 2,819 cycles, and sign-off's ``clocks``, ``routing`` and ``lvs`` checks passed on it, in a run of only those
three on a copy of the configuration that names its build folder: worst clock-pin slew 27.2 ps at TT (0 of 15,529 pins over
60 ps), port skew 12.2 ps at most. The whole sign-off run of this layout followed as run r6 (functional peak only), which read
10.9 ps of port skew on the same DEF. The cause of that difference was not traced.

Not checked
-----------

The deck checked 101 of the 504 windows of the die. The figures above rest on the macros' typical-only timing views with a
10% derate and on the stated macro powers, so they are estimates where the macros enter.
