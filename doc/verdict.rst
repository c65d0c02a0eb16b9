Verdict pipeline and kill manager
=================================

Three units decide what happens to an order and to a kill command. ``ksg_verdict`` checks every order in a fixed
five-cycle pipeline and owns the functional ports of the account and symbol macros. ``ksg_flags`` holds the desk, firm
and session kill flags in flops. ``ksg_kill_manager`` takes kill commands, writes the flags, acknowledges the commands and
keeps the sweep records that the sweeper works through. The verdict pipeline and the flags are in shift group 0 beside
the two table macros, and the kill manager is in shift group 2. All three run on ``core_clk`` and take
the synchronous reset ``rst``, which the top drives with the core reset or'ed with ``bist_busy``.

The kill manager never changes a flag without telling the verdict pipeline. In the cycle in which it writes a
flag it also broadcasts the level, node and direction of the write to the verdict pipeline. The pipeline compares the
node with every order that has already read that flag and has not yet been given its verdict. A kill sets the race bit of such an order,
and a release clears the flag bit that the order read. The command is acknowledged at the edge that writes the flag, so
from the acknowledgement on every verdict reflects the new flag.

Verdict pipeline
----------------

An order transferred at edge *n* moves through five registers. The table gives, for each register, the edge that loads it
and the work done in the cycle that ends at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - edge
     - register
     - work in the cycle before the edge
   * - *n*
     - pin registers
     - None. The pins go straight into flops.
   * - *n+1*
     - stage 1
     - Account word address ``account[11:4]`` and symbol word address ``symbol[13:8]`` go to the macros, which sample
       them at this edge. The session flag is read.
   * - *n+2*
     - stage 2
     - From the macro read data, the account slot ``account[3:0]`` (16 to 1) and the symbol flag ``symbol[7:0]``
       (256 to 1) are selected. The slot gives desk, firm and the account kill bit.
   * - *n+3*
     - stage 3
     - Desk flag (256 to 1) and firm flag (64 to 1) are read with the desk and firm of the slot. ``chk_handle``
       carries the handle to the live table.
   * - *n+4*
     - output
     - Broadcast compare for all five levels, handle check and verdict.

``ord_out_*`` and ``acc_*`` are driven by the output register in cycle *n+5*, and the live table marks an accepted order
LIVE at edge *n+5*. The handle check uses ``chk_busy`` and adds the order in the output register. When that order was
accepted with the same handle, the new order is rejected with bit 6 although the live table has not yet marked the
handle LIVE.

Each level's flag is read at a different point, which decides which stages a broadcast has to reach. For a flag write at
edge *w* the table lists the first order that reads the new value and the stages that hold orders with the old value in
cycle *w*.

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 34

   * - level
     - read
     - first order with the new value
     - stages compared in cycle *w*
   * - session
     - flag flop in cycle *n+1*
     - *n* = *w*
     - 0, 1, 2 and 3
   * - desk, firm
     - flag flop in cycle *n+3*
     - *n* = *w*-2
     - 2 and 3
   * - account, symbol
     - macro word at edge *n+1*
     - *n* = *w*
     - 3

Stage 0 is the pin register. A stage compared in cycle *w* passes its result on with the order at edge *w*, and stage 3
feeds it straight into the verdict. The account and symbol levels need stage 3 only, because the kill manager keeps orders
away from the macro around its read-modify-write (see below), so stages 0 to 2 are empty when an account or symbol word
is written.

``ord_in_ready`` is a register loaded with ``init_done && !hold_orders && !wbuf_throttle`` and cleared by ``rst``. The pin
registers load every cycle. A second flop remembers the ready value of the cycle, so a transfer at edge *n* is recognized
in cycle *n+1* from the pin register and that flop. A transfer at an edge at which ``rst`` is 1 is dropped.

The macro ports are driven from stage 0 unless the kill manager asserts ``km_acct_ce`` or ``km_sym_ce``. Chip enable is
the OR of the order's valid and the kill manager's enable, the address is multiplexed on the kill manager's enable, and
write enable and write data come from the kill manager alone. ``inflight_valid[i]`` and ``inflight_bank[3i+2:3i]`` show
stage *i*, with stage 0 the pin register. We count an order there whatever its verdict will be.

Flags
-----

``ksg_flags`` holds 256 session, 256 desk and 64 firm flags, all cleared by ``rst``. It has three read multiplexers
addressed by the verdict pipeline and one write port. The write port sets or clears one flag per cycle. Its level, node
and value are the kill manager's broadcast signals, and ``flag_we`` is asserted only for firm, desk and session writes.

Kill manager
------------

Commands
~~~~~~~~

A command goes from the pins into a pin register, and from there into a two-entry queue at the next edge. The head of the
queue is decoded while the manager is idle. ``kill_ready`` is a register. It falls at the edge of every transfer and is 1
again once, after the current edge, the manager is idle, the queue is empty, a sweep record is free and neither a release
completion nor a ring account write is pending. With nothing else pending, that is the cycle of the acknowledgement, or
cycle *c+3* for a release that waits for a sweep, where *c* is the transfer edge. The manager takes one command at a time.

The manager handles one job at a time. A command taken from the queue goes first. Release completions (oldest record
first) and ring account writes follow, and they wait one more cycle while a command sits in the pin register. As ready is
low while a completion or a ring write is pending, a command taken with ready high is never held up by one. The
uncontended bounds therefore hold for every command.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - job
     - flag written at edge
     - acknowledgement in cycle
   * - kill, session drop or release of a firm, desk or session
     - *c+3*
     - *c+4*
   * - kill or release of an account or symbol
     - *c+7*
     - *c+8*
   * - invalid command
     - none
     - *c+3*
   * - release that waits for a sweep
     - none until its pass ends
     - see Releases
   * - account write from the ring, decoded at edge *d*
     - *d+5*
     - ``cfg_acct_done`` in cycle *d+6*

Here *c* is the transfer edge. The kill manager decodes the head at edge *c+2*, the firm, desk and session jobs spend one
cycle in state FLAG, and the table jobs spend five cycles in the read-modify-write below. The acknowledgement register, the
flag and the new sweep record are all loaded at the same edge, and the broadcast is on in the cycle that ends at it.

Account and symbol read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An order taken at edge *E* reads the macros at edge *E+1*. The kill manager raises ``hold_orders`` in cycles *d+1* to
*d+3*, where *d* is its decode edge. Since ``ord_in_ready`` is registered, the pipeline takes no order at edges *d+2* to
*d+4*, and the macro is free for the kill manager from edge *d+3* to edge *d+5*.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - cycle
     - state
     - ``hold_orders``
     - ``ord_in_ready``
     - macro
   * - *d+1*
     - HOLD_FIRST
     - 1
     - 1
     - the last order can still be taken at edge *d+1*
   * - *d+2*
     - HOLD_SECOND
     - 1
     - 0
     - that order reads at edge *d+2*
   * - *d+3*
     - READ
     - 1
     - 0
     - kill manager read at edge *d+3*
   * - *d+4*
     - MERGE
     - 0
     - 0
     - read data merged into the word register at edge *d+4*
   * - *d+5*
     - WRITE
     - 0
     - 1
     - kill manager write, broadcast and acknowledgement at edge *d+5*, and the next order, taken at *d+5*, reads at
       *d+6*

The merge changes only the kill bit of the account slot, the symbol bit, or for a ring write the desk and firm of the
slot. The rest of the word is written back as read, which includes the kill bit and spare bit of the slot that a ring
write changes. A ring write does not broadcast, because orders may use either the old or the new desk and firm.

After every reset the manager writes zero to all 256 account words and all 64 symbol words, both from one address counter,
with orders and commands held off by ``init_done``. Counting the first edge without reset as edge 1, the last word is
written at edge 256, ``kill_ready`` is 1 in cycle 257 and ``ord_in_ready``, one register further, in cycle 258. The
manager also writes zero to word 0 while reset is held, which is harmless.

Sweep records
~~~~~~~~~~~~~

The 16 records form a ring in age order with three five-bit pointers: the oldest held record, the oldest queued record and
the next free entry. ``kq_count`` is the distance from the oldest queued record to the free entry, and slot *i* of
``kq_level`` and ``kq_node`` shows the record *i* places after the oldest queued one. ``sw_take`` moves
min(``kq_count``, ``KILL_SLOTS``) records to running, and ``sw_pass_done`` ends every running record. Ended records leave
the ring from the oldest end, one per cycle. An ended record with a release mark leaves only after its release has been
completed. Each record holds its level, node, a running bit, an active bit (queued or running), a mark with the
release's tag, and a youngest bit. The youngest bit is cleared on every older record of the node when a kill of it is
decoded.

Releases
~~~~~~~~

A release is decoded against the records of its node as follows. A kill of a node whose record carries a mark clears the
mark and loads the release's SUPERSEDED acknowledgement at its decode edge, one cycle or more before its own DONE.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - records of the node at decode
     - outcome
   * - none queued or running
     - the flag is cleared and the release acknowledged DONE, as in the job table
   * - youngest record queued or running, no mark
     - the youngest record gets a mark with this release's tag, with no acknowledgement yet
   * - youngest record queued or running and marked
     - the earlier release is acknowledged SUPERSEDED and the mark takes this release's tag
   * - a mark on a record whose pass has just ended
     - the earlier release is acknowledged SUPERSEDED, and this release clears the flag at once

When a marked record's pass ends, the completion job clears the flag and acknowledges the release DONE with its own tag,
like an immediate release. The last row arises only for a command that was already taken when the pass ended, because
ready is low while a completion is pending.

The invariant, cycle by cycle
-----------------------------

We follow a firm kill transferred at edge *c* while the kill manager is idle, and an order under that firm transferred at
edge *n*. The flag is written at edge *w* = *c+3*.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - kill manager
     - verdict pipeline
   * - *c+1*
     - command in the pin register, enters the queue at edge *c+1*
     -
   * - *c+2*
     - decode, job registers loaded at edge *c+2*
     -
   * - *c+3* = *w*
     - ``flag_we`` and broadcast. Edge *w* writes the flag, loads the acknowledgement and queues the record.
     - stage 2 (order *w*-3) and stage 3 (order *w*-4) compare their firm with the node
   * - *c+4*
     - ``kill_ack_valid`` is 1 and ``kq_count`` includes the record
     - orders from *w*-2 on read the new flag in cycle *n+3*

Orders from *w*-2 on are rejected by bit 1. Orders *w*-3 and *w*-4 read the old flag and carry bit 7. Order *w*-5 and
older left in cycle *w* or earlier, before the acknowledgement in cycle *w+1*. So every order under the firm whose verdict
is in the acknowledgement cycle or later is rejected. The same count holds for the session, whose broadcast reaches
stages 0 to 3. For an account or symbol kill, the hold leaves at most one order that read the old word, in stage 3 during
the write cycle, and the broadcast reaches it.

An order under the node that was accepted therefore left in cycle *w* or earlier, and the live table marked it LIVE at
edge *w* at the latest. The sweep record is queued at edge *w* and is visible to the sweeper from cycle *w+1*, so the
earliest ``sw_take`` is sampled at edge *w+1*. Every accepted order under the node is LIVE, with its entry in its bank or
its write buffer, before the pass that the kill queued starts.

A release works the same way in the other direction. Orders that read the set flag and are still before their verdict in
the write cycle have their flag bit cleared by the broadcast. Later orders read the cleared flag. An order whose verdict is
in the acknowledgement cycle or later is therefore not rejected by that flag. Nothing can carry a race bit from a kill of
the same node at that time, because a kill leaves a sweep record, and a release is carried out only after the record's
pass, at least 256 cycles later.

Decisions
---------

The interface leaves these points to the design.

* ``kill_ready`` is 1 whenever the manager can take a command, and it falls at the edge of every transfer. It is also low
  while a release completion or a ring account write is pending.
* A taken command goes ahead of release completions and ring account writes.
* Ready is low while all 16 records are in use, so no kill waits for a record.
* A release of a node that is not killed still runs its job. For an account or symbol this means a read-modify-write that
  writes the word back unchanged and holds orders for three cycles.
* A repeated kill of a killed node broadcasts again, so orders in flight under it carry bit 7 beside the flag bit.
* An account write from the ring and a command are done one after the other in the order the manager starts them.
* ``cfg_acct_done`` is a one-cycle pulse from a register, in the cycle after the edge that writes the word.
* The event pulses ``ev_kill``, ``ev_release`` and ``ev_drop`` are decoded from the acknowledgement register and come with
  every DONE acknowledgement, including that of a completed release. ``ev_order`` is the recognized transfer in stage 0,
  ``ev_accept`` and ``ev_reject`` come with the verdict.

Signals between these units
---------------------------

The signals to the live table, the sweeper and the ring are described in :doc:`specification`. The table lists the ones
between the three units of this page and the two table macros.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - signal
     - from
     - meaning
   * - ``acct_ce``, ``acct_we``, ``acct_addr[7:0]``, ``acct_wdata[255:0]``
     - verdict
     - functional port of the account macro wrapper
   * - ``sym_ce``, ``sym_we``, ``sym_addr[5:0]``, ``sym_wdata[255:0]``
     - verdict
     - functional port of the symbol macro wrapper
   * - ``acct_rdata[255:0]``, ``sym_rdata[255:0]``
     - macro wrappers
     - read data, to the verdict pipeline and the kill manager
   * - ``km_acct_*``, ``km_sym_*``
     - kill manager
     - the manager's macro requests, passed on by the verdict pipeline while its enable is 1
   * - ``hold_orders``
     - kill manager
     - ``ord_in_ready`` falls at the edge that ends this cycle
   * - ``init_done``
     - kill manager
     - the tables are cleared after reset
   * - ``flag_we``
     - kill manager
     - write of a firm, desk or session flag at the end of this cycle
   * - ``broadcast_valid``, ``broadcast_kill``, ``broadcast_level[2:0]``, ``broadcast_node[13:0]``
     - kill manager
     - a flag is set (kill) or cleared (release) at the edge that ends this cycle, also used as the flags' write port
   * - ``session_read``, ``desk_read``, ``firm_read``
     - verdict
     - flag multiplexer addresses
   * - ``session_killed``, ``desk_killed``, ``firm_killed``
     - flags
     - the addressed flags

Checks
------

The units carry these assertions, all of them conditions within one cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - assertion
     - unit
     - condition
   * - ``a_table_free``
     - verdict
     - no order reads a table macro in a cycle in which the kill manager uses it
   * - ``a_table_broadcast_stage``
     - verdict
     - an account or symbol flag write finds stages 0 to 2 empty
   * - ``a_ack_with_flag``
     - kill manager
     - a flag write loads a DONE acknowledgement, and a kill's sweep record, at the same edge
   * - ``a_done_with_flag``
     - kill manager
     - every DONE acknowledgement is loaded at the edge of a flag write
   * - ``a_queue_room``, ``a_record_room``
     - kill manager
     - the command queue and the record ring never overflow
   * - ``a_cfg_single``
     - kill manager
     - the ring sends no account write while one is pending

Weaknesses
----------

* Each account or symbol command, each release completion at those levels and each ring account write stops order intake
  for three cycles.
* A pass that ends with several marked records keeps ``kill_ready`` low while their completions run, up to six cycles
  each.
* The symbol flag select behind the macro read data is the longest path of the verdict pipeline. The session multiplexer
  of the flags lies on a path from a verdict register through ``ksg_flags`` and back, and the decode of the queue head
  feeds ``kill_ready``. All three were expected to be tight before the first layout. The routed layout of run r2 met
  setup in every mode, +34.5 ps at worst. In run r7 the block's worst setup path, at +56.1 ps, runs from the verdict
  pipeline to the live table's ``chk_busy``, so these three have more slack.
* The assertions cover single-cycle conditions only. The invariant itself, the release timing and the sweep record order
  rest on simulation.
