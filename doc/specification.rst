BISHA-KSG specification
=======================

BISHA-KSG checks every order of one client port group against the kill switches of its firm, desk, account, symbol and session, and
cancels the live orders under a node once that node is killed. The gateway chip carries four copies. Each is one flat block,
``bisha_ksg``, in ASAP7 at 1.03125 GHz (969.697 ps), the 25GbE lane rate divided by 25, with 14 SRAM macros. It was
estimated at about 50,000 placed instances, and the frozen RTL gives about twice that (see RTL freeze below). It abuts the
session crossbar on its south edge. Its ports and registers are specified in :doc:`interface`.

Operation
---------

An order enters as a 128-bit record, is checked in a fixed five-cycle pipeline, and leaves with its verdict. An accepted order is
written into the live-order table: eight single-port banks of 256 words, one 64-bit entry per order, so that order handle *h* lives in
bank *h*\ [2:0], row *h*\ [10:3]. Two bits of state and the order's exchange port are kept for every handle in flops.

A kill command names a node at one of five levels. The kill manager sets the node's flag, acknowledges, and queues a sweep record. The
sweeper reads row 0 to row 255 of all eight banks in lockstep and compares each live entry against up to ``KILL_SLOTS`` queued kills.
Matches are written, one word per row and exchange port, into four cancel queues. An emitter per exchange port turns each word into
cancels in ascending handle order, as credits allow. Retires from the exchanges free handles on four ports.

Flags for desks (256), firms (64) and sessions (256) are flops. Account kill flags live in the account table with the account's desk
and firm, 16 accounts of 16 bits in each word of one 256x256 macro. Symbol kill flags are 256 to a word of one 64x256 macro.

Units and their interfaces
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - module
     - group
     - job
   * - ``ksg_verdict``
     - 0
     - the verdict pipeline, account and symbol reads, field select, flag lookups, race check, handle check
   * - ``ksg_flags``
     - 0
     - desk, firm and session flag flops and their read multiplexers
   * - ``ksg_kill_manager``
     - 2
     - kill commands, flag updates (read-modify-write of account and symbol words), acknowledgements, sweep records, release marks,
       account writes from the ring, table initialization
   * - ``ksg_live_table``
     - 0 to 3
     - eight banks behind four-entry write buffers, handle states and ports, four retire ports
   * - ``ksg_sweeper``
     - 3
     - pass control, ``KILL_SLOTS`` slots, 8 x ``KILL_SLOTS`` entry comparators, the route of matches to four queues, rescans
   * - ``ksg_cancel_port`` (x4)
     - 3
     - cancel queue control and emitter, credits
   * - ``ksg_ring_node``
     - 3 (ring)
     - frames, configuration registers, the ring side of account writes and counter snapshots
   * - ``ksg_counters``
     - 1
     - event counters and the core side of counter snapshots
   * - ``ksg_mbist``
     - 3
     - March test of all 14 macros in parallel
   * - ``ksg_tap``
     - TCK
     - IEEE 1149.1 TAP with BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS
   * - ``ksg_sram_bank``, ``ksg_sram_account``, ``ksg_sram_symbol``, ``ksg_sram_queue``
     - by user
     - a macro with its BIST multiplexer and test-mode disable
   * - ``ksg_clock_gate``, ``ksg_clock_mux``, ``ksg_clock_delay``, ``ksg_sync``, ``ksg_reset_sync``
     -
     - kit cells for clocks and synchronizers

The group column names the shift group whose clock root drives the unit. Groups are chosen by unit so that each holds a
quarter of the scan flops within 10%, which keeps the peak shift current of the four staggered groups equal. The eight banks
(1,391 flops each in synthesis run s3) set the grain, so each group takes two banks and the other units fill it up:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - group
     - units
     - flops (run s3)
   * - 0
     - verdict pipeline, flags, banks 0 and 1
     - 4,067 (+5.3%)
   * - 1
     - counters, banks 2 and 3
     - 3,953 (+2.4%)
   * - 2
     - kill manager, banks 4 and 5
     - 3,705 (-4.1%)
   * - 3
     - rest of the live table, sweeper, cancel ports, ring node, BIST controller, reset synchronizers, banks 6 and 7
     - 3,723 (-3.6%)

The TAP's 81 flops run on ``tap_tck`` and are not scanned.

Every unit takes an active-high synchronous reset. The top gives the functional units ``rst_core`` or'ed with ``bist_busy``, so that a
BIST run leaves them as after reset. Only ``ksg_mbist`` sees ``rst_core`` alone.

The signals between the verdict pipeline and the live table, all on ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - signal
     - from
     - meaning
   * - ``acc_valid``, ``acc_handle[10:0]``, ``acc_entry[63:0]``
     - verdict
     - registered and aligned with ``ord_out_*``, an accepted order. The live table marks the handle LIVE and buffers the entry
       at the edge that ends this cycle.
   * - ``chk_handle[10:0]``
     - verdict
     - the handle of the order two cycles before its verdict register
   * - ``chk_busy``
     - live table
     - registered: in the cycle after ``chk_handle``, whether that handle is not FREE in the state that the ending edge of the
       ``chk_handle`` cycle produced (retires and acceptances of that edge included). The verdict adds the order in its output register.
   * - ``inflight_valid[3:0]``, ``inflight_bank[11:0]``
     - verdict
     - for each of the four pipeline stages ahead of the output register, a valid order and its bank (handle bits 2:0)
   * - ``wbuf_throttle``
     - live table
     - some bank's buffered entries plus orders in flight to it could overflow its buffer: ready falls at the next edge

The signals between the kill manager and the sweeper:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - signal
     - from
     - meaning
   * - ``kq_count[4:0]``
     - kill manager
     - sweep records queued and not yet taken by a pass
   * - ``kq_level``, ``kq_node`` (``KILL_SLOTS`` x 3 and 14 bits)
     - kill manager
     - the oldest queued records, oldest in slot 0; slots at and above ``kq_count`` are don't-care
   * - ``sw_take``
     - sweeper
     - one-cycle pulse: a pass starts with the first min(``kq_count``, ``KILL_SLOTS``) queued records, which are then running
   * - ``sw_pass_done``
     - sweeper
     - one-cycle pulse: the running pass has ended and all its records end

The account and symbol macros are driven by ``ksg_verdict``, which passes the kill manager's requests through while the kill manager
holds the table (``km_acct_*``, ``km_sym_*``, ``hold_orders``).

Account writes from the ring reach the kill manager as a one-cycle pulse ``cfg_acct_valid`` with ``cfg_acct_index[11:0]``,
``cfg_acct_desk[7:0]`` and ``cfg_acct_firm[5:0]``, and are answered by a pulse ``cfg_acct_done``. ``init_done`` from the kill manager
tells that the tables have been cleared after reset. After synchronization it is the ring's STATUS bit 0.

Event pulses for the counters come from the unit that sees the event: ``ev_order``, ``ev_accept``, ``ev_reject`` (verdict),
``ev_kill``, ``ev_release``, ``ev_drop`` (kill manager), ``ev_cancel[3:0]``, ``ev_stale[3:0]``, ``ev_queue_full[3:0]`` (cancel ports
and sweeper), ``ev_retire[2:0]`` (a count of 0 to 4, live table), ``ev_handle_busy`` (from the verdict output), ``ev_pass``
(sweeper) and ``ev_flush`` (live table).

RTL freeze
----------

The RTL is frozen as of commit 7a71aa2. Synthesis in run r2 gave 96,134 cells (95,894 logic cells and 15,529 registers), and
the routed layout of run r2 holds 111,470 placed cells. The outline sized from that netlist is given in :doc:`floorplan`,
section "Outline". A later change of the RTL needs a reason from a report, a review or a failing test.
