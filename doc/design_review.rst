Design review
=============

The plan (:doc:`specification` with its floorplan and clocking) was reviewed against the requirements before design work began, working concrete cases through it. Each row below is a fault
shown with such a case, and the plan was changed to remove it. A second reading of the plan gave the rows marked SR, and writing the
specification gave the rows marked S. The clock gating of release 1.1 (:doc:`specification`, section "Clock gating") was
reviewed in the same way against the requirements and the built release 1.0, which gave rows DR-11 to DR-15. A reading of the
clock-domain handshakes of release 1.1 against resets, with wire delays into the synchronizers, gave rows DR-16 to DR-18. The last column
names the testbench run, check or flow run that covers the row. The state of each run is kept in :doc:`verification` and in
the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With a single pending write register per bank and one order a cycle on random handles, flushes hold the sweep 30.8% of cycles,
       a pass takes 370 cycles and the kill rate falls to 0.69 of the uncontended rate. With every handle in one bank the sweep never
       advances.
     - high
     - A four-entry write buffer per bank; a bank writes by itself whenever the sweeper does not need it; a flush of all banks at most
       one cycle in four; ``ord_in_ready`` falls when a buffer could overflow.
     - ``+test=workload`` (kill_sweep_efficiency), ``+test=one_bank``
   * - DR-2
     - A firm kill matches handle 83 behind 800 queued cancels. The order is filled and handle 83 is reused for an order of another
       firm, which the late cancel then cancels.
     - high
     - Per-handle state with a cancel owed, cleared by the cancel or a retire; the emitter sends only owed cancels.
     - ``+test=reuse``, Murphi pipeline model
   * - DR-3
     - After a boot BIST the start toggles on both sides are 1. A lone core reset returns the core's copy to 0, and BIST restarts in
       mid-traffic. The ring crossing replays or zeroes a configuration word in the same way.
     - high
     - Around either side's reset the receiving side reloads its last-seen toggle from the synchronized one and drops the transfer in
       flight; BIST starts only while MBIST_CTRL is the current instruction. Rows DR-16 to DR-18 carry this further.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_tap``
   * - DR-4
     - Desk 17 is killed during a pass and waits for the next. A release clears the flag, a new order of desk 17 is accepted and the
       next pass cancels it.
     - high
     - The flag stays set, and the release is not acknowledged, until every queued or running sweep of the node has ended.
     - ``+test=release``, Murphi pipeline model
   * - DR-5
     - Orders accepted two and one cycles before an account kill reach the account macro in the kill's read and write cycles: an order
       reads the wrong word or the kill writes an order's word back over 16 accounts.
     - high
     - The kill manager reserves the macro three cycles ahead by lowering the registered ready.
     - ``+test=rmw``
   * - DR-6
     - Exchange port 3 gets no credits, its queue fills, and a sweeper that stalls on a full queue stops every later kill, including
       session drops of other clients.
     - high
     - A full queue never stalls the sweeper (its detail is replaced by SR-4).
     - ``+test=starve``
   * - DR-7
     - ``scan_en`` rises while the capture edge is still in the delay lines of groups 2 and 3 at SS, which then shift one extra bit.
     - high
     - ``scan_en`` changes only with ``scan_clk`` low for a whole period before and after: the tester skips two pulses and
       changes ``scan_en`` where the first would have fallen.
     - scan shift simulation of the routed netlist (``make own-checks``) with the delay lines' SS and FF delays: all 16 chains load
       and unload exactly with the dead cycles in runs r1, r3, r5 and r7, and 988 of 2,035 samples differ without them (run r1);
       the group offset check holds the last line edge 50 ps ahead of the change (220.7 ps at SS) and times ``scan_en`` to
       every ``SE`` pin against the next edge (4,470 ps to spare at SS on the layout of run r7)
   * - DR-8
     - In shift, a flush decision in group 0 drives bank write enables in group 2, 600 ps later at FF, and hold repair would put about
       45 buffers on a functional path.
     - medium
     - Macro inputs are constant in test mode; endpoints not sampled while ``scan_en`` is 1 are removed by case analysis or a reasoned
       exception; real shift paths stay timed.
     - shift-mode slack at SS and FF with the scan flops' D checks off in shift and the functional outputs false there, each with its
       reason in the shift SDC; hold met at FF in every mode (+7.9 ps worst, shared with func) and the exception checks passed in
       run r7; no macro enabled in test mode in the bench's ``shift_power`` run
   * - DR-9
     - About 15 bumps feeding 4,800 um2 each give about 4.5% static drop against 2.4%; ``macro_mw`` on top of the Liberty's clock
       energy would count the macros twice; straight M9 straps under a checkerboard of bumps short the rails.
     - high
     - Interleaved VDD and VSS M9 straps widened under the bumps, each rail fed over the bump landing area, each macro charged its
       stated power once, each rail's drop derived before the grid is drawn.
     - sign-off ir check in both workload variants: run r7 with three 2 um straps a bundle, 2.16% (VSS, peak) and 0.68% (VDD, shift)
       against 2.4%, each macro charged its stated power (29.3 mW in all at the peak); the narrower designs before are in runs
       r1 to r4
   * - DR-10
     - The cell limit of 100,000 lets the size check pass three times the stated size.
     - medium
     - No change to the limit; the stated size is held by counting cells at every synthesis and choosing ``KILL_SLOTS``.
     - synthesis counts at ``KILL_SLOTS`` 2, 4 and 8 (run s3) and the placed count (run r7: 109,173 cells), both near twice the
       estimate, and the die-area goal of the frozen outline (46,598 um2 against 46,600 in run r7)
   * - SR-1
     - Order A (handle 40, port 0) is owed a cancel in a queue without credits. A fill frees 40, order B reuses it on port 1 and is
       matched. Port 0's old word then finds 40 owed and cancels it on exchange 0; B is never cancelled.
     - high
     - Each handle keeps its order's exchange port; an emitter sends a cancel only for a handle owed on its own port.
     - ``+test=reuse``, Murphi pipeline model
   * - SR-2
     - A matched order's handle is reused by a faulty client before the exchange has retired it: the new order is accepted and clears
       the owed cancel, or the old order's retire later frees the new order.
     - high
     - Four handle states (FREE, LIVE, OWED, SENT); only a retire frees a handle, and an order on a handle that is not FREE is rejected.
     - ``+test=reuse``
   * - SR-3
     - A release waits for a queued sweep, and a second kill of the node follows. Taking the kill lets the parked release clear the
       flag later; holding the port blocks every other kill without limit.
     - high
     - The release is a mark on the node's youngest sweep record; a later kill of the node removes it and the release is acknowledged
       SUPERSEDED.
     - ``+test=release``, Murphi pipeline model
   * - SR-4
     - With one port out of credits and its queue full, each kill that matches one of its orders returns to the pending queue after
       every pass, and a few such kills fill the queue and hold ``kill_ready`` low.
     - high
     - Matches commit even with the queue full, without a word, and every kill ends with its pass; once the queue is empty a rescan
       pass queues the port's owed orders.
     - ``+test=starve``, Murphi pipeline model
   * - SR-5
     - Nothing writes an account's desk and firm, and nothing clears the macros at power-up or after BIST, so random flags reject
       orders and kills miss accounts.
     - high
     - Account writes from the ring as read-modify-writes through the kill manager; both tables are cleared after every reset and BIST
       before ``ord_in_ready`` and ``kill_ready`` rise.
     - ``+test=bist``, ``+test=rmw``, every run's configuration phase
   * - SR-6
     - With three entries buffered or in flight for bank 0, ready is low, but the buffer is not full, the sweeper never leaves bank 0's
       live rows, and no write happens: orders stop until a kill runs out.
     - medium
     - A flush is requested whenever a non-empty buffer holds ready low, at most one flush in four cycles.
     - ``+test=one_bank``, Murphi pipeline model
   * - S-1
     - The testbench must print the kill slots of the design it runs, but may not look inside it.
     - low
     - The ring's CONFIG register reports ``KILL_SLOTS``.
     - ``+test=workload``
   * - DR-11
     - Desks 0 to 31 share one gate. Desk 3 is killed and acknowledged, then desk 17, whose write opens the gate. Without a
       hold path all 32 flops load the written value, so desk 3 clears and its orders are accepted again. In a bank, a retire
       of handle 40 clocks rows 0 to 15, and handle 8, owed a cancel on port 2, loses its state and never gets its cancel.
     - high
     - Under a shared gate every register keeps its own write select and hold path. Only a register whose load condition is
       the whole enable of its gate drops the multiplexer.
     - the release 1.0 bench on the 1.1 RTL, and the equivalence proof of each gated unit against its 1.0 RTL with each gate
       folded into its registers as a load enable (``make gate-equiv``), run g1
   * - DR-12
     - A counter's upper byte is gated on the carry from the byte below. If the carry flop sat behind that gate too, a wrap of
       byte 1 would set it, the gate would shut at the next edge, and the carry would stay 1, so byte 2 would count every
       cycle and every snapshot over the ring would be wrong. A pulse or event flag gated on its own event sticks in the
       same way.
     - medium
     - A register whose next value is a default (carry, pulse, event flag, increment stage) stays on the free clock unless
       its non-default value is in the enable.
     - the equivalence proof of DR-11, and the counter wrap bench (``make counter-wrap``), more than 65,536 orders with
       snapshots on each side of the byte wraps, run g1
   * - DR-13
     - The scan stitch finds a flop's shift group by walking from its clock pin back through cells with one input. A clock
       gate has three (clock, enable and test enable), so the 8,768 flops behind the bank and flag gates get no group and the
       stage stops.
     - medium
     - The trace passes a gate from its output to its clock pin, as the chain check already does.
     - the scan stitch and the chain check (16 chains, four a group, equal within one flop) on the 1.1 placement, run l8
   * - DR-14
     - The kept hold paths leave the multiplexers in, and the gates and their enable decode add about 2,000 cells and
       200 um2. An outline derived again at 54% would come to about 47,000 um2, over the die goal of 46,600 um2, and any new
       outline moves the 538 south pins that the four copies abut, and the bumps.
     - medium
     - Release 1.1 keeps the outline, pins and bumps of release 1.0, and its netlist must stay within the starting-utilization
       band of that outline (54% within half a point, about 228 um2 of cells).
     - the starting-utilization check (``make start-utilization``) and the die goals, runs l8, r9 and r11
   * - DR-15
     - With the hold paths kept, a mutant that forces an enable to 1 changes no output, and the bench has no power check.
       Release 1.0 catches 28 of 30 mutants against a bar of 26 (runs r7 and r8), so three more survivors would fail the
       mutants check.
     - medium
     - Each enable is the OR of the write selects that the state logic uses, so a mutant of a select changes state as well.
       A mutant confined to a gate's final OR meets an assertion in a new file that the gate opens only in a cycle in which
       one of its registers is written or reset. A mutant that still survives is listed.
     - the mutants stage of sign-off on the frozen 1.1 RTL, run g2: 26 of 30 with the release 1.0 bench alone, 28 of 30 with
       the port-level runs of ``verif/ksg_extra_tb.sv``. The gate-open assertions (``verif/ksg_gate_checks.sv``, ``make
       gate-checks``) can't join sign-off's bench, which may not reach inside the design. Survivor 15, a gate held open,
       changes no register: sign-off proves it equivalent, and so does the hold proof of ``make gate-proofs``. Run r11, under
       the release bars: 26 of 30 and 17 of 20 with the release 1.0 bench alone; the survivors that no test kills (9, 21 and
       control 105) are listed as comments in ``signoff/pending``.
   * - DR-16
     - BIST was started through the TAP and MBIST_CTRL left current, so the start toggle is 1. In mid-traffic ``tap_trst_n``
       clears the toggle and the selection. With 40 ps on the toggle's path, 160 ps on the selection's and 300 ps on the pin's,
       the toggle's fall reaches the BIST controller a core cycle ahead of the other two, and a TAP reset 800 to 900 ps after a
       core edge starts a run that clears every kill flag and the live-order table.
     - high
     - The TAP raises a start request for one TCK cycle after an Update-DR of 1 under MBIST_CTRL, and the controller starts on its
       synchronized rising edge. A TAP reset can only lower the request, and its synchronized copy can only drop a start.
     - ``make handshake-checks`` (run ``tap_reset``), ``+test=reset_tap``
   * - DR-17
     - An account write is taken by the ring, and a two-cycle core reset falls 0 to 1,000 ps after that ring edge. The ring flips
       its request before it sees ``core_reset``, the core's drop window has closed two cycles after the reset, and the write lands
       after the initialization although ERROR bit 1 reports it lost. ``kill_ready`` rises 264 cycles after the reset instead of 258.
     - high
     - The core's drop window lasts as long as ``core_reset`` and two cycles after it.
     - ``make handshake-checks`` (run ``acct_reset``)
   * - DR-18
     - An account write is in flight with the core's done toggle at 1. A core reset or BIST start clears the toggle in the edge that
       raises ``core_reset``, and with ``core_reset`` 200 ps behind the toggle the ring takes the change as the write's completion,
       so ERROR bit 1 stays clear. The snapshot and request toggles move on a reset in the same way.
     - high
     - No reset of one side moves a toggle. Both sides clear their toggles only while both domains are in reset, as at power-on.
     - ``make handshake-checks`` (runs ``acct_done_reset`` and ``acct_done_bist``); the snapshot case is not visible at the ports
       and has no run
