Run p2: placement on the integrated RTL
=======================================

``make place`` on commit d22ed19 (``KILL_SLOTS`` 4) from a clean build folder took 35 s at 8 threads: synthesis 96,557 cells,
scan flop swap, floorplan, power grid and timing-driven placement with design repair but no setup repair.

Placed design area was 25,597 um2, 56% of the free core. The worst setup slack at SS with ideal clocks and placement parasitics
was +43.7 ps with no negative total, and the worst hold slack -0.8 ps, which waits for the clock tree and hold repair. The global
router's estimate found the design routable, with its tightest spot at 115% of easy capacity over 1% of the die.

The closest endpoints were the live table's look-ahead registers, which the sweeper's row address drives through 256-way row
selects::

  u_live_table.g_bank[5].u_bank.ahead_owed_q[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  900.2  856.6   43.7 (MET)
  u_cancel_port2.count_q[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)                   898.3  852.2   46.1 (MET)

This meets the specification's bound of -48 ps on placed func-mode slack before the clock tree. Scan stitching, the clock
tree, OCV at the final parasitics and hold repair were not yet in this run.
