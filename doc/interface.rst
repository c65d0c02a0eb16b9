BISHA-KSG interface
===================

``bisha_ksg`` takes orders, retires and kill commands on its south edge, returns every order with its verdict, acknowledges every
command, and sends cancels to four exchange ports, all on ``core_clk``. The configuration ring and the test access port reach its
registers on clocks of their own. The testbench is written from this page.

Conventions
-----------

Every port except the ring and TAP ports is timed by ``core_clk``. A signal is said to be *in cycle n* when it is sampled at rising
edge *n* of its clock. A valid/ready *transfer* happens at edge *n* when valid and ready are both 1 in cycle *n*. Ready outputs are
registered and never depend on the valid input of the same cycle. A sender may raise or drop valid at any time, and data is taken
only at a transfer. Pulse outputs without ready (``ord_out_valid``, ``kill_ack_valid``, ``cxl_valid``) are taken by the receiver
whenever they are 1. Retire and credit inputs are pulses without ready: every cycle in which they are 1 counts once.

Bit 0 is the least significant bit. Fields marked reserved are driven as 0 and ignored on input.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.03125 GHz (969.697 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ord_in_valid``, ``ord_in_ready``, ``ord_in_data``
     - in, out, in
     - 1, 1, 128
     - order records from the parser
   * - ``ord_out_valid``, ``ord_out_data``, ``ord_out_verdict``
     - out
     - 1, 128, 8
     - each order with its verdict, a fixed five cycles after its transfer
   * - ``ret_valid``, ``ret_data``
     - in
     - 4, 64
     - four retire ports, port *p* on ``ret_valid[p]`` and ``ret_data[16p+15:16p]``
   * - ``kill_valid``, ``kill_ready``, ``kill_data``
     - in, out, in
     - 1, 1, 32
     - kill, release and session-drop commands
   * - ``kill_ack_valid``, ``kill_ack_data``
     - out
     - 1, 32
     - one acknowledgement for every command
   * - ``cxl_valid``, ``cxl_data``, ``cxl_credit``
     - out, out, in
     - 4, 128, 4
     - cancels to exchange port *p* on ``cxl_valid[p]`` and ``cxl_data[32p+31:32p]``, paced by credits on ``cxl_credit[p]``
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words from the previous node (west edge)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words to the next node (east edge)
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 test access port, ``tap_trst_n`` active low and asynchronous
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - scan shift clock (200 MHz) and test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the sixteen scan chains. The RTL drives ``scan_out`` as 0, and scan stitching in the layout connects the chains to it.

The south edge carries the order, retire, kill and cancel ports in the session crossbar's pin order (``constraints/crossbar_pin_order.txt``).

Orders
------

Order record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - 10:0
     - handle
     - 2,048 handles. A handle names one order from its acceptance until its retire.
   * - 18:11
     - session
     - 256 sessions
   * - 30:19
     - account
     - 4,096 accounts
   * - 44:31
     - symbol
     - 16,384 symbols
   * - 46:45
     - exchange port
     - selects the cancel port used for this order
   * - 47
     - side
     - stored with the order, not checked
   * - 127:48
     - payload
     - passed through unchanged

Verdict
~~~~~~~

Every order transferred at edge *n* appears on ``ord_out_*`` in cycle *n+5*, with its record unchanged and an 8-bit verdict. The
latency is fixed: ``ord_out_valid`` never stalls and has no ready. Every check is made and each failing check sets its bit. The order
is accepted when no bit 7:1 is set, and bit 0 is then 1.

.. list-table::
   :header-rows: 1

   * - bit
     - meaning when 1
   * - 0
     - accepted
   * - 1
     - the order's firm is killed (firm read from the account table)
   * - 2
     - the order's desk is killed (desk read from the account table)
   * - 3
     - the order's account is killed
   * - 4
     - the order's symbol is killed
   * - 5
     - the order's session is killed or dropped
   * - 6
     - the handle is not free
   * - 7
     - a kill of one of the order's nodes landed while the order was in flight (race check)

An accepted order is live from its verdict on. Its handle's state becomes LIVE at edge *n+5*, and its entry (firm, desk, account,
symbol, session, exchange port, side) is stored in the live-order table.

Handle states
~~~~~~~~~~~~~

Each handle has one of four states. Only a retire frees a handle.

.. list-table::
   :header-rows: 1

   * - state
     - entered by
     - left by
   * - FREE
     - reset, a retire
     - an accepted order with this handle
   * - LIVE
     - acceptance
     - a sweep match (to OWED), a retire (to FREE)
   * - OWED
     - a sweep match: a cancel is owed on the order's exchange port
     - the cancel leaving (to SENT), a retire (to FREE)
   * - SENT
     - the cancel leaving
     - a retire (to FREE)

An order whose handle is not FREE is rejected with bit 6. The check sees every earlier acceptance, including that of the order
transferred in the previous cycle. A retire sampled at edge *r* frees the handle for every order transferred at edge *r-2* or later.
An order transferred at edge *r-3* or earlier still finds the handle busy.

Ready
~~~~~

``ord_in_ready`` is 0 during reset, during the table initialization that follows every reset and every BIST run, while BIST runs,
while the kill manager holds the account or symbol table for a read-modify-write, and while a bank's write buffer could overflow.
The last case arises when several orders in a few cycles name handles of one bank (handles with equal bits 2:0) while a sweep keeps
that bank busy. No order is dropped: an order is either not transferred or gets a verdict.

Retires
-------

Each retire port carries a 16-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - handle
   * - 12:11
     - kind: 0 cancel confirmed, 1 filled, 2 rejected by the exchange, 3 no operation
   * - 15:13
     - reserved

Kinds 0 to 2 free the handle from any state. A retire of a FREE handle changes nothing. Kind 3 is ignored.
Several ports may name one handle in one cycle. The handle is then freed once and each retire is counted.

Kill commands
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - encoding
   * - 1:0
     - operation
     - 0 kill, 1 release, 2 session drop, 3 invalid
   * - 4:2
     - level
     - 0 firm, 1 desk, 2 account, 3 symbol, 4 session, 5 to 7 invalid, ignored by a session drop
   * - 18:5
     - node
     - firm below 64, desk below 256, account below 4,096, symbol below 16,384, session below 256
   * - 26:19
     - tag
     - returned in the acknowledgement
   * - 31:27
     - reserved
     -

A session drop is a kill of the session given as node, and its acknowledgement carries level 4. A command with operation 3, level 5 to 7
or a node out of its level's range is acknowledged with status INVALID and changes nothing.

Acknowledgement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - operation, as given
   * - 4:2
     - level, as given (4 for a session drop)
   * - 18:5
     - node, as given
   * - 26:19
     - tag, as given
   * - 29:27
     - status: 0 DONE, 1 SUPERSEDED, 2 INVALID
   * - 31:30
     - reserved

Every command transferred gets exactly one acknowledgement. Acknowledgements leave in the order of the commands, with two
exceptions given below under release: a release that waits for a sweep is acknowledged when the sweep ends, and a release that a
later command supersedes is acknowledged just before that command.

Kill
~~~~

A kill (or session drop) sets the node's flag, is acknowledged with DONE once the flag is seen by every later flag read, and queues
a sweep of the node. With the kill manager idle, the acknowledgement of a firm, desk or session kill is in cycle *c+4* or earlier
and that of an account or symbol kill in cycle *c+12* or earlier, where *c* is the transfer edge. A kill of a node that is already
killed is handled in the same way and queues another sweep.

The invariant. Let the kill be transferred at edge *c* and acknowledged in cycle *a*:

* an order under the node whose verdict is in cycle *a* or later is rejected;
* an order whose verdict is in cycle *c* or earlier is not affected by the kill;
* an order under the node whose verdict falls between may be accepted or rejected, and the reject may carry bit 7;
* every order under the node that was accepted before cycle *a* gets exactly one cancel, unless it is retired first.

An order is under a node when its firm, desk, account, symbol or session equals the node at that level. Firm and desk are those of the
account table when the order read it.

Release
~~~~~~~

A release clears the node's flag. If no sweep of that node is queued or running, the flag is cleared and the release acknowledged
DONE at once (within the same bounds as a kill). Otherwise the release waits: it is acknowledged DONE, and the flag cleared, when the
last sweep of the node that was queued before it ends. The command port stays open meanwhile.

* A kill or session drop of the node that arrives while a release waits cancels the release: the release is acknowledged SUPERSEDED,
  then the kill is acknowledged DONE, and the flag stays set.
* A second release of the node while one waits supersedes the first, which is acknowledged SUPERSEDED, and the second takes its place.
* A release of a node that is not killed is acknowledged DONE and changes nothing.

Let the release be transferred at edge *c* and acknowledged DONE in cycle *a*: an order under the node whose verdict is in cycle *c*
or earlier is rejected, one whose verdict is in cycle *a* or later is not rejected by that flag, and one between may be either.

Ready
~~~~~

``kill_ready`` is 0 during reset, initialization and BIST, while the kill manager is handling a command or a waiting release, and
while all 16 sweep records are in use. A sweep record is taken by every kill and session drop and is freed when its pass ends.

Sweeps and cancels
------------------

The sweeper compares every live order against up to ``KILL_SLOTS`` queued kills in one pass over the live-order table. A pass reads
one row of eight consecutive handles per cycle and takes 256 cycles plus the cycles in which write buffers hold it. Kills queued during
a pass wait for the next. Every kill ends with its pass. A live order that matches moves to OWED and a cancel is owed on its exchange
port. An order that matches several kills gets one cancel.

Cancel word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - handle
   * - 12:11
     - exchange port (equal to *p* on ``cxl_data[32p+31:32p]``)
   * - 31:13
     - reserved

Credits
~~~~~~~

Each exchange port has a credit counter, 0 after reset. Every cycle in which ``cxl_credit[p]`` is 1 adds one credit, up to 255, and
every cancel on port *p* uses one. A cancel leaves only with a credit. A port never sends more cancels than it has received credits.

Cancel rules
~~~~~~~~~~~~

* A cancel is sent only for an OWED handle, on the exchange port stored with that handle's order, and the handle then moves to SENT.
  Each matched order gets at most one cancel, and exactly one if it is not retired before the cancel leaves.
* The cancels of one port that come from one pass leave in ascending handle order. One case is exempt: when an order's cancel is
  owed and a word for it still waits in the queue, and the order is retired, its handle reused on the same port and matched again
  by a later pass, the old word sends the new order's cancel early. That cancel is still the only one for the new order and goes to
  the right port, but it leaves ahead of its pass's order.
* No cancel for a handle leaves later than cycle *r+3*, where *r* is the edge at which a retire of that handle was sampled, until the
  handle is accepted and matched again.
* A port without credits does not hold up kills: its matches are recorded as owed, the kills end with their pass, and the owed cancels
  leave once credits return. Cancels whose words were lost to a full queue leave in a rescan pass, which starts once the port's queue
  and emitter are empty.
* After a retire the handle may be reused. A cancel owed to an earlier order is never sent to the new order, on either port.

Configuration ring
------------------

The ring carries 16-bit words on ``ring_clk``. Every word on ``ring_in_*`` leaves on ``ring_out_*`` exactly two ring cycles later,
possibly changed as below. A frame is two words in consecutive cycles with valid 1: a header and a data word. A single word with valid
1 between cycles with valid 0, and a header whose data word does not follow in the next cycle, is dropped and not forwarded.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 9:0
     - register address
   * - 13:10
     - hop count
   * - 14
     - 1 write, 0 read
   * - 15
     - served

A node that receives a header with served 0 and hop count 0 serves the frame: a write stores the data word into the register, a read
replaces the data word with the register's value, and the header leaves with served 1. A header with served 0 and a hop count above 0
leaves with the count less one. A frame with served 1 passes unchanged. A write to an unknown or read-only address changes nothing,
and a read of an unknown address returns 0. The frame is served even so.

Ring registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - read
     - 0x4B53
   * - 0x001
     - SCRATCH
     - read, write
     - 16 bits, 0 after ring reset
   * - 0x002
     - STATUS
     - read
     - bit 0 core ready (the core is out of reset and initialized), bit 1 account write busy, bit 2 snapshot busy
   * - 0x003
     - ERROR
     - read, write 1 to clear
     - bit 0 an account write was dropped (written while busy or while the core was not ready), bit 1 an account write was lost to a
       core reset
   * - 0x004
     - ACCT_INDEX
     - read, write
     - bits 11:0, the account that the next account write changes
   * - 0x005
     - ACCT_VALUE
     - read, write
     - bits 7:0 desk, bits 13:8 firm. A write starts an account write of ACCT_INDEX and then increments ACCT_INDEX. A dropped
       write changes neither register, so ACCT_VALUE reads the value of the last account write that started
   * - 0x006
     - CONFIG
     - read
     - bits 3:0 ``KILL_SLOTS``, the kills matched per sweep pass
   * - 0x008
     - SNAP
     - write
     - any write copies all counters into the snapshot registers, unless a snapshot is busy, when it is ignored. Reads 0.
   * - 0x010 to 0x02F
     - COUNT
     - read
     - counter *i* of the last snapshot, bits 15:0 at 0x010 + 2\ *i* and bits 31:16 at 0x011 + 2\ *i*. Reads 0 while a snapshot
       is busy, and after a ring or core reset until the next snapshot completes

Bits that the table does not list read 0 and are ignored on write.

An account write sets the desk and firm of one account in the account table and keeps its kill flag. STATUS bit 1 is 1 from the write
of ACCT_VALUE until the table holds the new value. Orders whose verdict is before the write of ACCT_VALUE use the old value, orders
transferred after STATUS bit 1 has been read back as 0 use the new one. A snapshot is complete when STATUS bit 2 reads 0.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - 0
     - orders transferred
   * - 1
     - orders accepted
   * - 2
     - orders rejected
   * - 3
     - kill commands acknowledged DONE
   * - 4
     - release commands acknowledged DONE
   * - 5
     - session drops acknowledged DONE
   * - 6 to 9
     - cancels sent on exchange port 0 to 3
   * - 10
     - retires of kinds 0 to 2
   * - 11
     - orders rejected because their handle was not free (verdict bit 6)
   * - 12
     - sweep passes, rescans included
   * - 13
     - write-buffer flush cycles
   * - 14
     - queued cancels skipped because the handle was no longer owed on that port (a handle that a rescan queued twice counts here
       too)
   * - 15
     - cancel-queue words not written because the queue was full (once a word of a port is lost in a pass, the port's later words
       of that pass are dropped too, so that the pass still leaves in order, and are counted). A port without credits keeps 131
       words (128 in its queue and three in its emitter) before one is lost.

Counters are 32 bits, wrap around, and are cleared by a core reset and by BIST. A BIST run acts on the ring as a core reset does:
STATUS bit 0 is 0 during BIST and the initialization after it, and an account write in flight is lost with ERROR bit 1.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tap_tdo`` changes on the falling edge of ``tap_tck``, is 0 outside the
Shift-IR and Shift-DR states, and data is shifted least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x1
     - IDCODE (after TAP reset)
     - 32 bits, 0x1B150001
   * - 0x8
     - MBIST_CTRL
     - 1 bit, captures 0. Update-DR with 1 starts BIST.
   * - 0x9
     - MBIST_STATUS
     - 17 bits, captured at Capture-DR
   * - 0xF and every other code
     - BYPASS
     - 1 bit

MBIST_STATUS holds bit 0 running, bit 1 done, bit 2 fail, and bits 16:3 one fail bit for each macro: bits 3 to 10 banks 0 to 7,
bit 11 the account table, bit 12 the symbol flags, bits 13 to 16 cancel queues 0 to 3.

BIST starts only while MBIST_CTRL is the current instruction and the core is out of reset. An Update-DR less than three core cycles
after ``rst_n`` rises may be dropped. It runs a March C- test over all 14 macros in parallel at the core clock and ends within 4,000
core cycles of the Update-DR that started it. While it runs, ``ord_in_ready`` and ``kill_ready`` are 0, retires and credits are
ignored and no cancel leaves. It overwrites every table, so when it ends the core starts again as after a core reset: every handle
FREE, every flag clear, the account table and symbol flags zero, credits and counters 0. Only the status survives, until the next
start or core reset.

Resets
------

Each reset acts on its own domain. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n``
     - Clears the core: every handle FREE, every flag clear, sweep records, write buffers, cancel queues, credits and counters empty,
       BIST status cleared and a running BIST stopped. From the third edge after ``rst_n`` is sampled low (the reset synchronizer
       takes two), ``ord_out_valid``, ``kill_ack_valid`` and ``cxl_valid`` are 0 until reset ends, and ``ord_in_ready`` and
       ``kill_ready`` are 0 until the initialization after reset has cleared the account table and symbol flags (``kill_ready`` is 1
       from cycle *P+258* and ``ord_in_ready`` from cycle *P+259*, where *P* is the first edge that samples ``rst_n`` high). At the
       first two edges after ``rst_n`` is sampled low, all five may still show the traffic in flight. ``rst_n`` must be held low for at least two core cycles.
       Retires and credits are ignored until the cycle before the one in which ``kill_ready`` is first 1, and count from that cycle
       on. The ring keeps its registers. STATUS bit 0 falls, an account write in flight is lost (ERROR bit 1) and a snapshot in flight
       ends with the snapshot registers cleared. A BIST start that the TAP sent before the reset is not replayed.
   * - ``ring_rst_n``
     - Clears the ring node: its registers, its frame in progress and its busy bits. Words arriving while the ring node is in reset
       are dropped and ``ring_out_valid`` is 0. Words at the first two ring edges that sample ``ring_rst_n`` high are dropped, and the
       third is taken. ``ring_rst_n`` must be held low for at least two ring cycles. The core is not affected: an account write or
       snapshot already taken by the core completes there, and its completion is not reported to the ring after the reset, nor
       replayed. An account write still busy (STATUS bit 1) when ``ring_rst_n`` falls may or may not complete, so the host writes that
       account again after the reset.
   * - ``tap_trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. A running BIST goes on and its status is kept. A TAP reset never
       starts BIST, and an Update-DR that it follows within a core cycle may be dropped. ``tap_trst_n`` must be held low for at least
       two core cycles.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests meeting
     - outcome
   * - two orders with one handle in consecutive cycles
     - the first is checked as usual, the second is rejected with bit 6 if the first was accepted
   * - an order and a retire of its handle
     - decided by the retire rule above (transfer at *r-2* or later sees the handle free)
   * - an acceptance and a retire of the same handle at one edge
     - the acceptance wins, and the retire finds a FREE handle and changes nothing
   * - a sweep match and a retire of the same handle
     - a retire applied before the match commits wins and no cancel is owed. One applied later frees the handle and stops the
       cancel.
   * - a cancel and a retire of the same handle
     - the cancel may still leave up to cycle *r+3*, and the handle is FREE afterwards either way
   * - several retire ports naming one handle in one cycle
     - freed once, each counted
   * - a kill and orders under its node
     - the invariant above
   * - a kill and a waiting release of the same node
     - the release is SUPERSEDED and the flag stays set
   * - an account or symbol kill and orders reading the same or another word of that table
     - each order reads either the word before or after the kill's write, and the race rule covers the first case. No other
       account or symbol changes.
   * - an account write from the ring and a kill of the same account
     - both are read-modify-writes, done one after the other in the order the kill manager took them, and each keeps the other's
       field
   * - a credit and a cancel on one port in one cycle
     - both count
   * - a kill command while all sweep records are in use
     - ``kill_ready`` is 0 until a pass ends
   * - a stale cancel word for a reused handle
     - skipped (counter 14)
   * - an account write while another is busy
     - dropped, ERROR bit 0
