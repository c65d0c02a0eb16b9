Live-order table, sweeper and cancel ports
==========================================

These three units keep every accepted order, find the live orders under a kill and send their cancels.
``ksg_live_table`` holds the handle states, the stored exchange ports, the eight bank macros' functional
ports, the retire ports and the write buffers. ``ksg_sweeper`` runs passes over the table and matches
entries against up to ``KILL_SLOTS`` kills. One ``ksg_cancel_port`` per exchange port turns queue words into
cancels. The ports of the block are specified in :doc:`interface`, and the signals to the verdict pipeline and
the kill manager in :doc:`specification`.

Handle states
-------------

Every handle has a two-bit state (FREE, LIVE, OWED, SENT, encoded as in ``ksg_pkg``) and a two-bit exchange
port, all in flops. Handle *h* sits in bank *h*\ [2:0], row *h*\ [10:3]. Each bank unit (``ksg_live_bank``)
keeps its 256 handles as four bit slices over the rows, so every update is a row line of 256 bits. Banks 2\ *g*
and 2\ *g* + 1 run on the clock root of shift group *g* (``clk_pair``), and the rest of the table on group 3's root.

Four kinds of request reach a handle at one edge. They are applied in this order of priority:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - request
     - from
     - effect
   * - acceptance
     - ``acc_valid``, ``acc_handle``
     - LIVE, port taken from ``acc_entry``
   * - retire
     - retire pin registers
     - FREE
   * - match
     - ``mt_valid``, ``mt_row``, ``mt_mask``
     - OWED
   * - cancel
     - ``cxl_valid[p]``, ``cxl_data[32p+10:32p]``
     - SENT, only if the handle is OWED

A match is not checked against the state, because the sweeper only commits matches of handles that are LIVE
at that edge (see below), and an assertion holds it to that. A cancel is checked, because a handle can be
retired between the emitter's check and the commit, and even accepted again at the commit's edge. An
acceptance needs a FREE handle, so it never meets a match of the same handle.

The retire pins are registered in the live table. A retire sampled at edge *r* is applied at edge *r+1*.
Retires of kind 3, and all retires before ``init_done``, are ignored. ``chk_busy`` is registered from a lookup
of ``chk_handle`` in the current states, corrected for the acceptance and the retires of the same edge, so it
shows the state after the edge that ends the ``chk_handle`` cycle.

Write buffers
-------------

Each bank has four buffer slots of row and entry (51 bits, firm to side). Two slots never hold the same row.
An accepted entry whose row is already buffered overwrites that slot, so the write order inside a buffer does
not matter and a bank writes whichever slot has the lowest index. In a cycle in which the bank is not read for
the sweep, it writes one slot to its macro, or the accepted entry directly if its buffer is empty. A bank is
read for the sweep only if the handle at the issued row was LIVE at the start of the issue cycle (see the
pipeline below), so a row whose handle is FREE, OWED or SENT leaves the bank free for a write.

``wbuf_throttle`` is 1 while, for some bank, the buffered entries plus the orders in the four stages ahead of
the verdict register and in the verdict register itself reach 3. The verdict registers it into
``ord_in_ready``, so one more order can arrive unseen. With at most four pending entries per bank and no write
at all, a buffer cannot overflow. An assertion checks that every push finds a slot.

A flush cycle holds the sweep row for one cycle, so that every bank writes. It is decided one cycle ahead,
during a pass that reads banks, when some bank has a full buffer or a non-empty buffer that holds
``wbuf_throttle`` up, and at most one cycle in four (an assertion checks the spacing). The decision uses the
buffer counts of the cycle before the flush, so a flush can follow a buffer that drained on its own.
``ev_flush`` counts only flush cycles that held a row. Outside passes every bank writes freely, so there are
no flush cycles. ``wbuf_throttle`` can still be 1 there with an empty buffer, when three orders for one bank
are in flight.

Sweep pipeline
--------------

A pass starts in the cycle after the sweeper sees queued records or a port to rescan. In the start cycle
``sw_take`` is 1 and the slots load ``kq_level`` and ``kq_node`` of the first min(``kq_count``, ``KILL_SLOTS``)
records at the edge that ends it. Rows 0 to 255 are then issued one a cycle. The look-ahead needs the row one
cycle before its issue, so the sweeper gives both ``sw_row`` and ``sw_row_next``, and the live table rotates the
one-hot line of ``sw_row`` by one place when the row advances.

For a row issued in cycle *k* and read at edge *k+1*:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - *k-1*
     - Look-ahead. Each bank selects the row's state and port, applies the retires and the acceptance of
       edge *k-1* and registers whether the handle is LIVE and which port it is owed on.
   * - *k*
     - Issue. A bank whose handle is LIVE reads the row, unless this is a flush cycle, and every other bank
       may write from its buffer. The handle counts as matchable if it is still LIVE after this edge's
       retires.
   * - *k+1*
     - The macro reads the row. If the row is in the bank's buffer, the buffered entry is copied into a
       register at this edge. Retires of this edge drop the handle.
   * - *k+2*
     - The sweeper compares each entry (macro data or the copy) against every slot, drops the handles
       retired at this edge and registers the matches and the entries' ports.
   * - *k+3*
     - The live table commits LIVE to OWED (``mt_valid``, ``mt_row``, ``mt_mask``). The sweeper removes the
       handles retired at this edge and splits the row by port into four words.
   * - *k+4*
     - Each port writes its word into its queue unless the queue is full.

Each step removes the handles retired at its edge, so the committed mask holds exactly the handles that are
LIVE when the commit lands, and the word of a row names exactly the handles that went to OWED. The look-ahead
ignores orders accepted at edge *k* or later. Those can't be under a kill of the running pass, because an
order under a kill has its verdict before the kill's acknowledgement, and the pass takes the record at least
one cycle after it shows in ``kq_count``. This holds as long as a record shows in ``kq_count`` no earlier than two cycles
before its acknowledgement.

A kill matches an entry when the entry's field at the slot's level equals the slot's node (firm, desk,
account, symbol or session, fields as in ``ksg_pkg``). An entry that matches several slots is matched once.

When row 255 has issued, ``sw_pass_done`` is 1 in the next cycle and a new pass can take records in the cycle
after that, while the last rows are still in the pipeline. The slots of the old pass are still in place for
the compare of row 255. ``sw_take`` and ``sw_pass_done`` are never 1 in the same cycle.

Queue words
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - bank mask, bit *b* for handle {row, *b*}
   * - 15:8
     - row
   * - 63:16
     - zero

A row gives at most one word per port. A port's queue holds 128 words. When a word finds its queue full it is
lost, ``ev_queue_full[p]`` counts it and the port's rescan flag is set. All later words of that pass for that
port are dropped too, and counted the same way, so that the handles the rescan finds leave after the words
already queued and the pass stays in ascending order. Row 0 of the next pass ends the dropping.

Rescans
-------

A pass also starts when a port has its rescan flag set and its queue and emitter are empty. That port is then
rescanned by the pass. Its word for a row holds the handles OWED on that port from the look-ahead, together
with the pass's own matches. The look-ahead carries the stored port, so a rescan needs no bank data, and a pass
without kills reads no bank and holds no row. A rescan shares its pass with any queued kills, so a port without
credits costs kill throughput only when no kill is queued. ``ev_pass`` counts every pass, with or without kills.
``sw_take`` and ``sw_pass_done`` belong to passes with kills only.

Cancel ports
------------

A cancel port writes the sweeper's words into its queue macro and reads them, one word ahead, into two word
slots, of which one is current. For each slot it fetches the row's eight states and ports from the live table
once. The live table has one fetch port for all four cancel ports, granted round robin, and answers in the
cycle after the grant with the states before that edge. The cancel port then keeps the owed bits of the slot
exact by clearing a bit whenever a retire or one of its own cancels touches that handle. A handle that becomes
OWED after the fetch is left to its own word, which always comes later in the queue.

The current slot sends its handles in ascending bank order, one a cycle. A handle that is OWED on this port
leaves if a credit is left and waits for one otherwise. A handle that is not OWED on this port is skipped and
counted in ``ev_stale``. The cancel is registered into ``cxl_valid`` and ``cxl_data`` and, from the same registers, moves
the handle to SENT at the next edge. A retire sampled at edge *r* clears the owed bit at edge *r+1*, so a
cancel of that handle leaves in cycle *r+2* at the latest.

The credit pin is registered, and a registered pulse adds one credit in the next cycle, up to 255. A credit
and a cancel in the same cycle leave the count unchanged, also at 255. Credits before ``init_done`` are
ignored. ``cxl_data`` is 0 in every cycle without a cancel.

Signals between the units
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - signal
     - from
     - meaning
   * - ``sw_issue``, ``sw_read``
     - sweeper
     - a pass issues rows, and that pass has kills and reads banks
   * - ``sw_row``, ``sw_row_next``
     - sweeper
     - the row issued in this cycle, and that row plus one
   * - ``sw_rescan[3:0]``
     - sweeper
     - ports rescanned by the running pass
   * - ``sw_hold``
     - live table
     - registered, 1 in a flush cycle, whose row is issued again in the next cycle
   * - ``rd_valid``, ``rd_row``
     - live table
     - a row read at the last edge
   * - ``rd_live[7:0]``
     - live table
     - handles of that row that were LIVE after the last edge and were read
   * - ``rd_entry[399:0]``
     - live table
     - bits 49:0 of each bank's entry (firm to port), 50 bits a bank
   * - ``rd_owed[31:0]``
     - live table
     - bit 8\ *p*\ +\ *b* is 1 when the handle is owed on port *p* and port *p* is rescanned
   * - ``ret_apply[3:0]``, ``ret_handle[43:0]``
     - live table
     - retires applied at the end of this cycle, 11 bits a port
   * - ``mt_valid``, ``mt_row``, ``mt_mask[7:0]``
     - sweeper
     - matches committed at the end of this cycle
   * - ``wd_write[3:0]``, ``wd_row``, ``wd_mask[31:0]``
     - sweeper
     - a word for each port, mask of port *p* in bits 8\ *p*\ +7:8\ *p*
   * - ``cq_full[3:0]``, ``cq_idle[3:0]``
     - cancel ports
     - the queue holds 128 words, and the queue, the read register and both word slots are empty
   * - ``fetch_req``, ``fetch_row``
     - cancel port
     - a word slot without states and its row
   * - ``fetch_grant``, ``fetch_valid``
     - live table
     - the request is taken at this edge, and the states of the last grant are here
   * - ``fetch_state[31:0]``
     - live table
     - bits 4\ *b*\ +3:4\ *b* of bank *b*: port (3:2) and state (1:0)

Pass cost
---------

A pass issues 256 rows and the next pass issues its first row three cycles after the last row of the one
before, so back-to-back passes without flushes take 258 cycles each, and ``KILL_SLOTS`` kills per 258 cycles
are 99% of the uncontended rate. Flush cycles add to that. These figures come from unit simulation of the
three units with stand-ins for the verdict pipeline and the kill manager (Verilator, ``KILL_SLOTS`` = 4, seed 1,
20,000 cycles, kills of accounts and symbols queued without a break, the first 1,000 cycles not counted):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - traffic
     - cycles from take to done
     - flush cycles per pass
     - kills per 256 cycles, share of ``KILL_SLOTS``
   * - none, on an empty or a full table
     - 257
     - 0
     - 0.99 (from the cycle count)
   * - an order offered every cycle, random handles, all retire ports busy, about 830 orders live
     - 262
     - 5.8
     - 0.97
   * - the same with every handle in bank 0
     - 292
     - 36
     - 0.88

Under the second workload the share was 0.96 with ``KILL_SLOTS`` = 2 and 0.98 with ``KILL_SLOTS`` = 8.

Timing
------

The paths that fill the cycle are the lookups that select one row out of 256 in every bank: ``chk_busy``, the
look-ahead and the fetch for the emitters. Each selects by a one-hot row line, so that the select fans out over
eight gates a row and not over every multiplexer. Retires are counted without a lookup, one cycle after they are
applied. A lookup of each retire's handle for a count of retires of free handles cost about 7,000 cells and was
left out. ``chk_busy`` can't be split without changing its timing at the interface. In a trial synthesis of the
three units with the slow-corner library and the synthesis tool's layout estimate, the fetch into the cancel
ports and the ``chk_busy`` path had the least slack, about zero. In the placement of run p2 (``KILL_SLOTS`` 4,
ideal clocks, SS) the closest endpoints were the live table's look-ahead registers at +43.7 ps, with a cancel
port's count register next at +46.1 ps. The routed layout of run r2 met setup in every mode, +34.5 ps at worst. In
run r7 the block's worst setup path is the ``chk_busy`` path (``u_verdict.s2_data[10]`` to ``u_live_table.chk_busy``),
at +56.1 ps.

Known weaknesses
----------------

* A cancel word stays in its queue after its order is retired. If the handle is reused on the same exchange
  port and the new order is matched by a later pass before the old word is read, the old word finds the handle
  OWED and sends the new order's cancel early, ahead of cancels of lower handles from the new order's pass. The
  cancel is correct and sent once, but that pass's cancels are then not in ascending order. Telling the words
  apart needs a generation bit per handle in the lookups, which costs more than the rest of the emitters. The
  unit simulation with one port starved and heavy handle reuse showed one such case in 2,300 cancels.
* The four cancel ports share one fetch port. When every port has short words, each port fetches a word every
  fourth cycle at worst, and a full queue then rescans rather than stalls.
* The units hold about 12,000 flops and synthesize to about 88,000 cells with ``KILL_SLOTS`` = 4 (slow-corner
  trial synthesis, before layout). The handle states and their update logic are about half of that.
