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

Clock gating
------------

Release 1.0 draws 54.4 mW in the functional peak (runs r7 and r8), 29.3 mW of it in the macros at their stated powers. Much
of the rest is spent at the clock pins of registers that hold their value, above all the handle states of the live-order
table, of which only a few change in any cycle. Release 1.1 must draw at most 42.0 mW in the functional peak and still meet
every other target of release 1.0. It puts the registers that change rarely behind clock gates, and the clock tree is sized
to its loads.

Each gate is a ``ksg_clock_gate``, which holds the kit's ``ICGx1`` cell, whose latch takes the enable while the clock is low,
so the gated clock can't glitch. A gate stops the clock of its registers in every cycle in which none of them is written. The
gates follow these rules:

* Under a shared gate every register keeps its own write select and hold path, as in release 1.0, because a write to one
  register opens the gate for all of them. Only a register whose load condition is the whole enable of its gate drops its
  hold multiplexer. A counter byte needs no multiplexer, since its adder gives the byte back unchanged without an increment
  or a carry.
* The enable is the OR of the write selects of the registers behind the gate, taken from the same lines that the state logic
  uses, plus the unit's synchronous reset. A synchronous reset needs an edge, so the reset term is in every enable. The
  functional units reset on ``rst_core`` or'ed with ``bist_busy``, and the BIST controller on ``rst_core`` alone.
* A register whose next value is a default rather than its own value (a pulse, an event flag, a counter carry, an increment
  stage) stays on the free clock, since a gate that shuts after the event would hold the event's value. It may be gated
  only if its non-default value is part of the enable. The only such registers behind a gate are the cancel words
  (``cxl_data``) of the four ports, whose gates stay open while the word is not zero.
* The test enable of every gate is ``scan_en``. In shift every gate passes the clock, so the chains and the shift power are
  those of release 1.0. In capture the functional enables decide, so the patterns test the enable logic as well.

A gate sits below its unit's group root, so its registers stay in their shift group and the group offsets of
:doc:`ring_and_test` hold. The scan stitch finds a flop's group by tracing its clock back to a root, and that trace must pass
a gate from its output to its clock pin. The clock tree is built through the gates, and each gated branch is balanced with
the ungated registers of its group. The enable is timed at SS against the gate's own clock pin, which sees the edge before the
registers behind the gate do. In shift the enable is not sampled, and its check is removed in that mode only, with the
reason in the shift constraints.

Some registers stay on the free clock. The verdict pipeline takes an order in every cycle of the peak. The synchronizers and
reset synchronizers must sample every edge. The TAP, the clock multiplexers and delay lines and the macros' clock pins are
not gated either. Inside the gated units the pulses, event registers, carries and increment stages stay ungated by the rule
above, and so do registers written in most cycles of the peak: the low bytes of the order, accept, reject and retire
counters, and the owed bits of the cancel ports' word slots, which a retire can clear in any cycle. The sweeper, the ring
node, and the live table apart from the banks' handle states and ports are not gated in this release.

The table lists every gate in the RTL of release 1.1. Gate names are given within their unit, and each bit count is the total
over the gates of a row. Where a register drops its hold multiplexer, the enable column says so.

.. list-table::
   :header-rows: 1
   :widths: 15 17 8 25 8 27

   * - unit
     - gates
     - count
     - registers behind each gate
     - bits
     - enable
   * - ``ksg_live_bank`` (eight banks)
     - ``g_group[0:15].u_gate``
     - 16 a bank, 128
     - ``state0``, ``state1``, ``port0`` and ``port1`` of 16 rows (64 bits)
     - 8,192
     - an acceptance, a sweep match, or a retire or cancel on any of the four ports that names a row of the group
       (``group_write[g]``), or ``rst``
   * - ``ksg_flags``
     - ``g_firm[0:1].u_gate``, ``g_desk[0:7].u_gate``, ``g_session[0:7].u_gate``
     - 18
     - 32 flags of ``firm_flags``, ``desk_flags`` or ``session_flags``
     - 576
     - a flag write to one of the 32 (``firm_group[g]``, ``desk_group[g]``, ``session_group[g]``), or ``rst``. As in release
       1.0, a write of any level other than firm or desk goes to the session flags.
   * - ``ksg_counters``
     - ``u_low_gate``
     - 1
     - byte 0 of ``count`` for the twelve counters other than orders, accepts, rejects and retires (96 bits)
     - 96
     - an increment of one of those twelve (``rare_increment``), or ``rst``
   * - ``ksg_counters``
     - ``g_high_byte[1:3].u_gate``
     - 3
     - byte *k* of ``count`` for all 16 counters (128 bits)
     - 384
     - a carry into byte *k* of any counter (``carry_any[k-1]``), or ``rst``
   * - ``ksg_counters``
     - ``g_snapshot[0:3].u_gate``
     - 4
     - byte column *k* of ``snapshot`` for all 16 counters (128 bits)
     - 512
     - snapshot step *k* (``snap_step[k]``), or ``rst``. No hold multiplexer.
   * - ``ksg_counters``
     - ``u_acct_gate``
     - 1
     - ``cfg_acct_index``, ``cfg_acct_desk``, ``cfg_acct_firm`` (26 bits)
     - 26
     - an account write taken from the ring (``acct_take``), or ``rst``
   * - ``ksg_kill_manager``
     - ``u_queue_gate``
     - 1
     - ``queue_data``, two commands of 27 bits (54 bits)
     - 54
     - a command leaving or entering the queue (``dequeue``, ``new_cmd``), or ``rst``
   * - ``ksg_kill_manager``
     - ``u_job_gate``
     - 1
     - ``job_op``, ``job_level``, ``job_node``, ``job_tag``, ``job_kill``, ``job_cfg``, ``job_completion``, ``job_symbol``,
       ``addr_q`` (39 bits)
     - 39
     - a job loaded (``job_load``) or the initialization state, in which ``addr_q`` counts, or ``rst``
   * - ``ksg_kill_manager``
     - ``u_word_gate``
     - 1
     - ``word_q`` (256 bits)
     - 256
     - the merge state, or ``rst``. No hold multiplexer.
   * - ``ksg_kill_manager``
     - ``u_ack_gate``
     - 1
     - ``ack_data_q`` (30 bits)
     - 30
     - an acknowledgement loaded (``ack_load``), or ``rst``. No hold multiplexer.
   * - ``ksg_kill_manager``
     - ``u_cfg_gate``
     - 1
     - ``cfg_index_q``, ``cfg_desk_q``, ``cfg_firm_q`` (26 bits)
     - 26
     - an account write arriving (``cfg_acct_valid``), or ``rst``
   * - ``ksg_kill_manager``
     - ``u_ring_gate``
     - 1
     - ``tail_q``, ``queue_head_q``, ``free_head_q``, ``rec_mark``, ``rec_youngest``, ``rec_active``, ``rec_running``
       (79 bits)
     - 79
     - a record queued, taken, ended, freed or marked, a youngest flag or mark cleared, or a completion ended (``enqueue``,
       ``sw_take``, ``sw_pass_done``, ``free_step``, ``mark_set``, ``youngest_clear``, ``mark_clear``,
       ``completion_end``), or ``rst``
   * - ``ksg_kill_manager``
     - ``u_record_gate``
     - 1
     - ``rec_level``, ``rec_node`` and ``rec_tag`` of 16 records (400 bits)
     - 400
     - a record queued (``enqueue``) or marked (``mark_set``), or ``rst``
   * - ``ksg_cancel_port`` (four ports)
     - ``u_pointer_gate``
     - 1 a port, 4
     - ``wptr_q``, ``rptr_q``, ``count_q`` (22 bits)
     - 88
     - a queue write or read (``q_wen``, ``q_ren``), or ``rst``
   * - ``ksg_cancel_port`` (four ports)
     - ``u_slot_gate``
     - 1 a port, 4
     - ``slot_row_q`` and ``slot_mask_q`` of two slots (32 bits)
     - 128
     - a slot fill or a step of the current word (``fill``, ``send``, ``skip``), or ``rst``
   * - ``ksg_cancel_port`` (four ports)
     - ``u_data_gate``
     - 1 a port, 4
     - ``cxl_data`` (32 bits, of which bits 31:13 are always 0)
     - 128
     - a cancel sent (``send``), a word that is not yet zero again, or ``rst``. No hold multiplexer.
   * - ``ksg_mbist``
     - ``u_operation_gate``
     - 1
     - ``bist_busy``, ``element``, ``descending``, ``address_hold``, ``bist_addr``, ``bist_we``, ``bist_data``, ``bist_ce``
       (17 bits)
     - 17
     - a start, a running test (``bist_busy``) or ``rst`` (here ``rst_core``). No hold multiplexer.
   * - ``ksg_mbist``
     - ``u_status_gate``
     - 1
     - ``fail``, ``done`` (15 bits)
     - 15
     - a compare cycle (``check_main``, ``check_symbol``, ``check_queue``), the finish, a start, or ``rst``

The RTL holds 176 gates with 11,046 register bits behind them, counted from the source with the eight banks, the four cancel
ports and the generate loops multiplied out: 128 in the banks (8,192 bits), 18 in the flags (576), 9 in the counters (1,018),
7 in the kill manager (884), 12 in the cancel ports (344) and 2 in the BIST controller (32).

The reset term has no effect in the queue and record gates of the kill manager, its ``u_cfg_gate``, the counters'
``u_acct_gate`` and the slot gates of the cancel ports, because no register behind them is reset. The term is there by the
rule, but a mutant that drops it changes no state, so no check can catch it. A mutant of that kind in the draw is listed as a
survivor.

RTL freeze
----------

The RTL of release 1.1 is frozen as of commit 66a81e0. Commit 3bd7db1 added the clock gates above to the RTL of release 1.0,
and 66a81e0 packed the counter bytes into one vector, since sign-off's RTL reader can't map an array that is written on
several clocks. Synthesis of the frozen RTL (run l8) gives 95,938 cells, 15,529 of them registers, with a cell area of
23,330 um2, and its placement starts at 54.06% utilization. Release 1.0
was frozen as of commit 7a71aa2, whose synthesis in run r2 gave 96,134 cells (95,894 logic cells and 15,529 registers) and
whose routed layout in run r2 held 111,470 placed cells. Release 1.1 keeps the outline sized from that netlist
(:doc:`floorplan`, section "Outline"), with its pins and bumps, because four copies abut the crossbar and the die goal leaves
no room to grow. The gates and their enables add cells, so the netlist of release 1.1 must stay within the starting-utilization
band of that outline (54% within half a point, about 228 um2 of cells). A later change of the RTL needs a reason from a report,
a review or a failing test.
