Floorplan and power grid
========================

``bisha_ksg`` is a 1.6:1 rectangle with its long south edge against the session crossbar. Its fourteen macros stand on three
edges, so that the logic between them keeps the middle of the die: the account and symbol macros on the west edge, the eight
live-order banks in the north band, and the four cancel queues in the south-east above their ``cxl_*`` pins. The flow builds the
layout in stages, each a script in ``flow/`` that reads the checkpoint of the one before and writes its own database and DEF
under ``build/flow/``. ``make views`` runs them in order and restarts from the first stage whose script or input changed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - stage
     - script
     - work
   * - synthesis
     - ``tools/synth.tcl``
     - netlist at the SS corner from the functional constraints
   * - scan
     - ``flow/scan.tcl``
     - every ``DFFHQN`` outside the TAP becomes the ``SDFH`` of its size and flavour, ``SE`` on ``scan_en``
   * - floorplan
     - ``flow/floorplan.tcl``
     - outline, macros, keep-outs, pins, tap cells
   * - pdn
     - ``flow/pdn.tcl``
     - supply grid from the rails to the bump straps on M9
   * - global_place
     - ``flow/global_place.tcl``
     - port buffers, timing- and routability-driven global placement
   * - stitch
     - ``flow/stitch.tcl``
     - 16 scan chains by location, four a group, and the ``scan_en`` tree
   * - place
     - ``flow/place.tcl``
     - input cells at their pins, design repair and legalization
   * - cts
     - ``flow/cts.tcl``
     - trees of the four group roots, the ring root and ``tap_tck``, and a buffer beside the nearest leaf for each macro clock pin
   * - repair
     - ``flow/repair.tcl``
     - setup and hold repair of all four modes at SS and FF, with propagated clocks
   * - grt
     - ``flow/grt.tcl``
     - global route on M2 to M7 and repair on its estimates
   * - route
     - ``flow/route.tcl``
     - fill and decap cells, detailed route
   * - final
     - ``flow/final.tcl``
     - extraction and the reports of every mode at SS and FF
   * - gds, views
     - ``flow/gds.py``, ``flow/views.tcl``
     - the GDS merged in KLayout, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode

CI runs the stages through ``place`` and holds the result to every mode's constraints (``flow/check.tcl``), to the floorplan
targets (``scripts/check_floorplan.py``) and to the scan targets (``scripts/check_chains.py``, which traces the 16 chains in the
placed DEF).

Outline
-------

The outline is sized from the netlist after the scan swap, so that cells and macros fill 54% of the core before taps, port
buffers and repair are added. With ``A`` the area of the standard cells and ``M`` that of the macros, the core is

.. math::

   W \times H = \frac{A + M}{0.54}, \qquad W = 1.6\,H .

The height is rounded up to whole rows of 0.27 um and the width up to whole sites of 0.054 um, and the die adds 1.08 um
(four rows) on every side for the pins. The starting utilization therefore comes out slightly under 54%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - estimated
     - at RTL freeze (run r2)
   * - standard cells after the scan swap, ``A``
     - 7,500 um2
     - 13,555 um2
   * - macros, ``M``
     - 11,091 um2
     - 11,090.6 um2
   * - core, ``W x H``
     - 235 x 147 um
     - 270.05 x 169.02 um
   * - die
     -
     - 272.21 x 171.18 um

The cells of the RTL take about twice the estimated area, so the core is larger than the estimate in both directions.

At the RTL freeze the outline was fixed at 626 rows and 5,001 sites, which is the result of the sizing above for the frozen
netlist (169.02 um and 270.05 um of core). ``flow/floorplan.tcl`` states these two numbers and only prints what the current
netlist alone would give, so a later synthesis or repair change can't move the die. The die is 272.21 x 171.18 um, that is
46,598 um2 at an aspect of 1.590, against the outline goals of at most 46,600 um2 and 1.58 to 1.62 in the sign-off limits. The
starting-utilization own check (``make start-utilization``) holds the frozen netlist in this outline to 54%.

Macros
------

Every fakeram has its pins on the west edge of its unturned (R0) view, on M4, so a macro mirrored about its vertical axis (MY)
faces them east. Macros are found by query (``u_sram_*.u_macro``) and put flush with the core edges, so that no short row is
left between a macro and the edge.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - macros
     - orientation
     - place
   * - ``u_sram_account``
     - MY
     - west edge, from the south-west corner up
   * - ``u_sram_symbol``
     - MY
     - west edge, from the north-west corner down, with the ``ring_in_*`` pins in the gap between the two macros
   * - ``u_sram_bank0`` to ``u_sram_bank3``
     - MY, R0, MY, R0
     - north band, west of the centre: pairs (0, 1) and (2, 3), each pair's pins facing a 12 um channel between them
   * - ``u_sram_bank4`` to ``u_sram_bank7``
     - MY, R0, MY, R0
     - north band, east of the centre, pairs (4, 5) and (6, 7) alike, the east pair flush with the east edge
   * - ``u_sram_queue0`` to ``u_sram_queue3``
     - MY, R0, MY, R0
     - south-east, 12 um above the south edge, pairs (0, 1) and (2, 3) facing 12 um channels, port 3 furthest east

The west column is followed by a 10 um channel for the symbol macro's pins. The north centre, between the west and the east
bank pairs, is at least 14 um wide and takes the clock and test pins with the clock muxes, delay lines, TAP and BIST logic
behind them. ``place_macro`` puts the macro pins on tracks, which can push a flush macro a few nanometres out of the core. The
script then steps the macro back in by the overshoot.

A register file's M4 pins are 24 nm long and end 24 nm short of its M4 supply bars. Where an M3 or M5 track crosses a pin,
the router drops its via onto the pin, and the via's M4 enclosure (20 or 23 nm from its centre) comes closer to the bar than
the 24 nm spacing. Whether a track crosses the pins depends on each copy's x position against both grids (36 nm and 48 nm
pitch), which is why queues 1 and 2 had 12 to 14 router faults and two shorts in runs r2 to r4 while queues 0 and 3, the same
master, were clean. The script therefore moves each register file by the smallest step, within one 144 nm period of both
grids, that leaves every M3 and M5 track outside its pin span, and prints the step. A via then lands outside the macro and an
M4 stub enters the pin.

Keep-outs
~~~~~~~~~

No row lies within 2 um of a macro (``tapcell -halo_width_x/y``), which keeps standard cells off the macro pins and leaves
room for the pin escapes on M4. The macros' own supply grid keeps a halo of 1 um only, so that the core straps still reach the
last row beside a macro.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - edge
     - layer
     - pins
   * - south
     - M5
     - the 538 crossbar pins in the order of ``constraints/crossbar_pin_order.txt``, west to east, from the west column's
       edge (plus its halo) to the east end of the core, with ``ord_in_*`` and ``ord_out_*`` below the verdict pipeline,
       ``ret_*`` and ``kill_*`` in the middle and ``cxl_*`` below the cancel queues
   * - west
     - M4
     - ``ring_in_*``, spread over the gap between the account and symbol macros
   * - east
     - M4
     - ``ring_out_*``, between the cancel queues and the bank band
   * - north
     - M5
     - clocks, resets, test controls, scan ports and TAP pins, 0.48 um apart in the north centre

The south pins are spread over that span and each is snapped to the 48 nm grid of the M5 tracks, so they are not at an even
pitch. Neighbouring pins are 0.432 um apart, and 0.48 um apart at 50 places (pin order files of the layouts of runs l5, r5 and r7).

Signals use M1 to M7. M1 holds only the cells' pins, and the router's wires start on M2. M8 and M9 carry the supplies only.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - layer
     - direction
     - width
     - pitch
     - notes
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - VDD and VSS 0.072 um apart. Over the macros, their own straps join the macros' M4 bars.
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - VDD and VSS 0.096 um apart
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - joined to M6 with a cut pitch of 0.078 um, which keeps the V6 arrays within the spacing rule
   * - M8
     - horizontal
     - 2.0 um
     - 6.0 um
     - the layer's widest strap, 1.0 um apart as its spacing table asks
   * - M9
     - vertical
     - 2.0 um
     - 50 um
     - three VDD straps and three VSS straps under every bump column on a 4.4 um pitch, joined to M8 with a cut pitch of 0.114 um

The package's bumps lie on a 50 um grid from (25, 25) of the die, VDD and VSS alternating in a checkerboard. A straight strap
under a column would touch both rails, so each column gets an interleaved pair of bundles: VDD centred 7 um west of the bump
centre and VSS 7 um east. The deck allows M9 wires of 2 um at most, and the grid builder drops a strap closer than 2.4 um to the
next, so each bundle holds three 2 um straps on a 4.4 um pitch. Each bump lands on its own rail's bundle.
``scripts/bump_sources.py`` writes the bumps whose 16 um landing area lies inside the core into ``signoff/bumps.toml``, as two
points 6 um apart on each strap of the bundle that reaches under the landing area, so that sign-off feeds every rail over the
landing area rather than at one point. With two straps a bundle the functional peak read 2.409% on VSS (run r2), over the 2.4%
limit. With three straps it read 2.23% (run r4).

The drop follows from the current that one bump carries and the sheet that spreads it. Each rail has 7 or 8 bumps, and the
nearest bump of the same rail is 71 um away, so a bump feeds about 5,000 um2. At an estimated 1.4 to 1.9 W/mm2 and 1.25 times
that power, a rail carries up to 180 mA at 0.63 V and a bump about 23 mA. M8 and M9 are about 0.4 ohm a square. The straps
cover a fifth of the width in M9 and a third of the height in M8 for each rail, which makes a sheet of about 1.5 ohm a square
for the current leaving a 16 um landing area. The drop to the edge of a bump's region, about 40 um out, is then
``I / (2 pi) * 1.5 * ln(40 / 8)``, near 9 mV or 1.4% of the supply at 1.25 times the power, against the 3% that the specification
allows there (2.4% at the measured power). Sign-off's ``ir`` check in both workloads replaces this estimate.

Placement, clock trees and routing
----------------------------------

Global placement is timing-driven and routability-driven at a target density of 0.62. The ports get buffers first, since
sign-off wants a buffer at every port that switches, and the clock inputs and the inputs that the functional constraints hold
by case analysis get theirs by name. The chains are then stitched by location: the flops of a group are taken in columns of
10 um from west to east, up one column and down the next, and cut into four chains of equal length.
Before each legalization in the placement, repair and global-route stages, the single load
of every input that is not a clock is put at its pin. The placer had left some of them far inside (87 um along the edge at
``kill_valid`` in run r6), and the Liberty view, which can give the top only a lumped pin capacitance, then read that port
6.3 ps from flat timing. With the loads at their pins the view agrees within 0.8 ps in every port group (run l7). The output
drivers stay where repair puts them: the view's output arcs include the internal wire, and drivers at the pins cost the
verdict outputs 27 ps of setup (run l7a).

The clock tree builder gets six roots: the four group muxes, the ring mux and ``tap_tck``. The clock wires are estimated on M5,
where the trunks run. The macros' clock pins leave their root before the tree is built, since the builder would otherwise clock
them on a tree of their own, well apart from the registers they talk to. Afterwards each of the 18 macro clock pins gets a copy
of the buffer of the nearest leaf of its group, fed from that buffer's input, so the macro is clocked with the registers around
it. A macro clock pin loads 25 fF, and connected to the leaf itself it had raised the leaf's slew to 101.7 ps at the typical corner
(run r5), against sign-off's 60 ps.
The delay lines and clock muxes are kept from every repair, because the shift stagger rests on their delays.

In release 1.1 the 176 clock gates' output nets get their trees first, and the six roots after them, so that each group tree
sees the delay of every gated branch and balances it with the group's ungated flops. The builder gives each gated branch a
buffer and BUFx12f leaves of about ten flops each. Those leaves switch only when their gate opens, and cutting them down to
the size of their loads lengthened the branches and cost 13 ps of setup at global route (run l8), so they stay. The tree
buffers of the roots range from BUFx4 to BUFx12f. With BUFx2 and BUFx3 allowed as well, the builder put them into the trunks
and spread each group's flops by up to 94 ps at SS. A gate's clock pin sees the edge a gated branch (about 60 to 200 ps)
before the flops behind it, so the enable paths of the bank gates are the closest paths of the block.

The ring root's tree is built on its own and is not balanced against group 3's, although both take group 3's delay line in
shift. On the layout of run r4 this put the ring's flops 70 ps (SS) and 36 ps (FF) ahead of group 3's earliest flop. Buffering
the ring root up to group 3's latency was measured and not taken, because it saved about 95 hold buffers and made no failing
check pass (run record *Group 3's clock spread in shift and the ring-node root*).

Repair after the tree reads the constraints of all four modes, each at SS and FF, so hold buffers for the shift stagger and
setup repair of the functional paths are judged together. It aims at 45 ps of setup after the tree and 40 ps at global route,
and the hold repair at global route aims at 17 ps at FF without giving up that setup, because detailed routing took 5 to 8 ps
of FF hold in run l8. Global and detailed route keep signal wires on M2 to M7, and the
detailed route follows the fill. With M1 open to it, the router had joined pairs of pin vias by short M1 jumpers beside the
pins' centre lines, which widened M1 over the cells' V0 cuts (rule V0.M1.AUX.3, runs r2 and r4). An ECO stage then extracts the
routed design, times every mode at SS and FF, and swaps the regular-threshold cells on paths with less than 60 ps of setup
to their low-threshold twins. A twin has the same layout but for its implant, so no cell moves and no wire changes, and a
swap that would take FF hold under 10 ps is taken back. Detailed routing had moved setup by up to 14 ps against the global
route on the gates' enable paths, and 114 swaps took the clean layout of commit 8a76bef from +35.4 to +60.2 ps. The final
stage extracts the routed design and writes each mode's slack at SS and FF.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF, with the floorplan DEF for the starting utilization, to the targets above:
the 1.6:1 outline and 54% at the start, the macros' places and orientations, the keep-outs, the pin sides and the crossbar order,
the routing layers of pins and supply wires against the specification's top layer, the bump sources on their straps, and scan
flops in place of every flop outside the TAP. ``flow/check.tcl`` holds the placed database to each mode's constraints: no
unconstrained endpoint (an open ``SI`` pin aside), no constraint that matches nothing, legal macros and connected supplies.
