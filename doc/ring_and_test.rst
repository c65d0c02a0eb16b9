Configuration ring, counters and test
=====================================

Around the main data path sit the units that configure, count and test the block. ``ksg_ring_node`` serves the
configuration ring on ``ring_clk``. ``ksg_counters`` counts events in the core and holds the snapshot that the ring
reads, and it is also the core side of the two ring transfers. ``ksg_mbist`` tests the fourteen macros, ``ksg_tap``
starts it and reads its status, and five small wrappers hold every kit cell that clocks, resets and synchronizers
need. What the ports and registers show is in :doc:`interface`, and is not repeated here.

Ring node
---------

Every ring word passes two registers. A word on ``ring_in_*`` in cycle *n* is in the input register during cycle
*n+1*, and the output register, loaded at the edge that ends that cycle, drives it on ``ring_out_*`` in cycle
*n+2*.

A valid word is a header unless the word before it was a header, so back-to-back frames need no gap. The header
is rewritten on its way through the output register (served bit set, or hop count less one) and the frame
fields are kept for the next cycle. When the data word follows, a read replaces it with the register value and
a write stores it. A frame is served here only if its header had served 0 and hop count 0.

A header leaves only when the word after it is valid too, which is how a lone word is dropped without adding
a cycle of latency. The node cannot see that next word in a register in time, so ``ring_in_valid`` feeds the
output valid register directly as well as the input register. This is the one ring input with a gate ahead
of a register. It has 2.4 ns after the 1.6 ns input budget and passes one gate. A header that follows a
complete frame and is followed by an idle cycle is unpaired in the same way and is dropped too.

The interface page leaves a few register details open. The node does the following:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - behaviour
   * - write to ACCT_VALUE that is dropped (busy, core not ready)
     - Only ERROR bit 0 is set. ACCT_VALUE and ACCT_INDEX keep their values, so the host can simply write again.
   * - write to ACCT_VALUE that starts
     - ACCT_VALUE takes the value, the old ACCT_INDEX is held for the transfer, and ACCT_INDEX counts up (0xFFF
       wraps to 0).
   * - write to SNAP while a snapshot is busy
     - Ignored.
   * - read of COUNT while a snapshot is busy
     - Returns 0, because the snapshot registers are changing in the core domain.
   * - ERROR bit set and cleared in one cycle
     - The bit stays set.
   * - read of ACCT_VALUE
     - The last value that started an account write.
   * - writes to ID, STATUS, CONFIG, COUNT or an unknown address
     - No change. The frame is still marked served.

Transfers between ring and core
-------------------------------

Two transfers cross from the ring to the core, an account write and a counter snapshot. Each uses a request
toggle in the ring domain and a done toggle in the core domain, and the data stays in registers that do not
change while the transfer is open. Every signal that crosses comes from a flop and enters a two-flop
``ksg_sync`` on the other side, apart from the held data, which is taken only when the synchronized toggle has
moved.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - signal
     - from
     - use
   * - ``acct_request``, ``snap_request``
     - ring
     - toggles, one change for each transfer
   * - ``acct_index_held``, ``acct_value``
     - ring
     - held account data, taken by the core when it sees the request
   * - ``acct_done``, ``snap_done``
     - core
     - toggles, one change when a transfer is finished
   * - ``snapshot[511:0]``
     - core
     - held counter values, read by the ring only while no snapshot is busy
   * - ``core_ready``
     - core
     - ``init_done`` registered, STATUS bit 0 after synchronization
   * - ``core_reset``
     - core
     - the core's reset, held 15 cycles longer so that the ring clock samples it
   * - ring reset
     - ring
     - the ring node's own synchronized reset, watched by the core

An account write runs like this. The ring write of ACCT_VALUE sets STATUS bit 1 and flips ``acct_request``.
Two or three core cycles later the core sees the change, takes the held index and value and sends one
``cfg_acct_valid`` pulse to the kill manager. When ``cfg_acct_done`` comes back the core flips ``acct_done``,
and two or three ring cycles after that the ring clears STATUS bit 1. The core takes one account write at a
time. A request that arrives while the kill manager still works on the previous one waits for its done. A
snapshot is the same exchange without the kill manager. The core copies the counters and answers four cycles
after it saw the request.

A reset of one side never moves a toggle. Each side clears its toggles only while both domains are in reset,
as at power-on, so the other side cannot take a reset for a request or an answer, however its synchronizers
resolve the separate bits. The receiving side of each request toggle keeps the value it saw last. Around a
reset it loads that value from the synchronizer instead of comparing with it, and so drops a request that the
reset met. This is what keeps a lone reset from replaying a transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - ring side
     - core side
   * - ``ring_rst_n``
     - Registers and busy bits are cleared, the request toggles are kept. Words at the first two ring edges
       that sample the pin high are dropped.
     - Request changes are dropped during the ring reset and two cycles after it. A write already with the
       kill manager completes, but its done is not returned.
   * - core reset or BIST
     - On seeing ``core_reset`` both busy bits clear, and an account write in flight sets ERROR bit 1.
     - Requests are dropped while ``core_reset`` is 1 and two cycles after it. Counters and snapshot are
       cleared, the done toggles are kept.

The core's drop window lasts as long as ``core_reset``. The ring can still flip a request in the three ring
cycles before its synchronizer shows the flag, and that request must reach the core inside the window, or the
core would take a write that the ring reports as lost. ``core_reset`` is held for 15 core cycles after the
reset so that even a two-cycle reset covers this.

The top gives ``ksg_counters`` the functional reset (core reset or BIST busy). A BIST run therefore acts on
the ring like a core reset.

Counters
--------

The event inputs are registered first, with the 4-bit stale and queue-full vectors reduced to counts of 0 to 4.
Each 32-bit counter is four 8-bit slices with the carry between slices registered, so no adder is longer than
nine bits. A carry out of slice *k* reaches slice *k+1* one cycle later. A count is therefore the sum of the
slices and the carries in flight, and it lags its events by one cycle.

A snapshot takes slice *k* *k* cycles after the first, which picks up exactly the carries that were in flight.
Say counter 10 has just gone from 0x0000_00FF to 0x0000_0100. Slice 0 already holds 0x00, and the carry into
slice 1 is still in its register. The snapshot copies slice 0 at its first step and slice 1 one cycle later,
after the carry has arrived, so it reads 0x0000_0100.

Memory BIST
-----------

``ksg_mbist`` runs March C- on all fourteen macros at once, one operation per core cycle, with one address
counter shared by all of them. The macros of 64 and 128 words are enabled only while the address is below
their size, so they see the same March order over their own words. The cancel queues take each write on their
write port and each read on their read port, in the same cycle slots as the single-port macros.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - element
     - order
     - operations
     - cycles
   * - M0
     - up
     - w0
     - 256
   * - M1
     - up
     - r0, w1
     - 512
   * - M2
     - up
     - r1, w0
     - 512
   * - M3
     - down
     - r0, w1
     - 512
   * - M4
     - down
     - r1, w0
     - 512
   * - M5
     - up
     - r0
     - 256

With the start register, the three drain cycles after the last read and the two-flop synchronizer of the
start request, a run ends about 2,570 core cycles after the TAP raises the request. The tables are all zero at the
end, since M4 writes 0 everywhere.

The data background is solid (all zeros or all ones). Read data is compared in the cycle after the read, and
each word is reduced to "all ones" and "all zeros" before the expected value picks one, so the expected bit
does not fan out to 1,280 comparators. A mismatch sets the macro's fail bit, and ``fail_any`` follows one cycle
later. Done rises three cycles after the last compare, which keeps the TAP's per-bit synchronizers from seeing
done before the fail bits. An assertion holds the fail bit equal to the OR of the macro bits whenever done is
set.

March C- with a solid background detects stuck-at and transition faults of every cell, address decoder faults,
and inversion, idempotent and state coupling faults between words. It does not find coupling between bits of
one word, data retention faults, or faults that need both ports of a cancel queue in the same cycle.

A start is a rising edge of the synchronized start request, outside the reset windows and while no run is
busy. The windows are the core reset (``rst`` of ``ksg_mbist``, which is the core reset alone) and the
synchronized ``tap_trst_n``, each with the two cycles after it. A rising edge that first shows at the
synchronizer output in the third cycle after either reset is taken, one that shows earlier is dropped. A TAP
reset can only lower the request, so it can drop a start but never make one, whatever the two synchronized
bits resolve. The start is registered once more before the run begins, to keep the start decision off
the enables of the operation registers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - ``ksg_mbist`` output
     - wrapper inputs
   * - ``bist_busy``
     - ``bist_sel`` of all fourteen wrappers, and the functional reset of the other units
   * - ``bist_ce``, ``bist_we``
     - the eight banks and the account table
   * - ``bist_symbol_ce``
     - ``bist_ce`` of the symbol table (``bist_we`` shared)
   * - ``bist_queue_wen``, ``bist_queue_ren``
     - the four cancel queues
   * - ``bist_addr[7:0]``
     - banks and account table in full, the symbol table bits 5:0, the queues bits 6:0 for both ports
   * - ``bist_data``
     - every write data bit of every wrapper

Test access port
----------------

``ksg_tap`` is a plain IEEE 1149.1 controller on ``tap_tck`` with an asynchronous ``tap_trst_n``. Its flops are
not scanned. One 32-bit shift register serves all data registers, with TDI entering at bit 31, 16 or 0 for the
32-, 17- and 1-bit registers. Instruction and data updates happen on the rising edge that leaves Update-IR or
Update-DR, half a cycle later than the standard's falling edge. Nothing at the pins can tell the difference,
because the new instruction is used first at the next Capture-DR. TDO is registered on the falling edge and is 0
outside the two shift states, since the block has no tri-state pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - captured value
   * - instruction
     - 0b0001
   * - BYPASS
     - 0
   * - MBIST_CTRL
     - 0
   * - MBIST_STATUS
     - the 17 status bits, each through its own synchronizer on ``tap_tck``, so a capture shows the status as it
       was two TCK edges earlier

The start request ``bist_request`` is a flop that is 1 for the TCK cycle after an Update-DR under MBIST_CTRL
with a 1 in the register. At 20 ns it spans about twenty core cycles, so the BIST controller's synchronizer
always sees it. ``tap_trst_n`` clears it, which ends the request early but never raises it. Note that five TMS
ones from Shift-DR pass through Update-DR and update the register on the way, as the standard requires.

Clock, reset and synchronizer wrappers
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - wrapper
     - kit cells
     - use
   * - ``ksg_clock_mux``
     - ``INVx1``, ``AO22x2``
     - functional or test clock of a group root, with a static select or one that changes while both inputs
       are low
   * - ``ksg_clock_gate``
     - ``ICGx1``
     - clock gate with test enable
   * - ``ksg_clock_delay``
     - ``STAGES`` x ``HB4xp67``, one ``ksg_clock_mux``
     - shift-clock delay line, bypassed while ``scan_en`` is 0
   * - ``ksg_sync``
     - two ``DFFHQNx1`` per bit
     - two-flop synchronizer, ``WIDTH`` independent bits
   * - ``ksg_reset_sync``
     - one ``ksg_sync``, ``INVx1``
     - pin reset to an active-high synchronous reset

All cell names carry the ``_ASAP7_75t_R`` suffix. The kit flop has an inverting output, and two of them in a
row pass the level through unchanged. ``ksg_reset_sync`` asserts its output two edges after the first edge that
samples the pin low and releases it two edges after the first edge that samples it high. It has no
asynchronous reset, so its flops can be scan flops like every other core and ring register.

The delay line only sets the stagger in shift. In capture and in functional mode ``scan_en`` is 0 and every
line is bypassed. A pre-layout timing run of the line alone (OpenSTA, RVT cells, 20 ps input slew, 2 fF load)
gave about 47 ps per ``HB4xp67`` at FF and 105 ps at SS. The rule of 300 ps applies at the group flops with the
5% derates, and the derates take a tenth of each line's delay off the gap to the next group, so each later line
needs more stages than the one before. The first clock tree showed 7, 14 and 21 stages too short, and
10, 20 and 30 still short (318, 223 and 154 ps at FF). The lines now hold 12, 26 and 43 stages.

The offsets that these lines give on the routed layout, measured by the own check ``make own-checks`` with extracted
parasitics and the derates, are listed in :doc:`integration` (section "Shift-group offsets"). The smallest is 355.4 ps at
FF, between groups 2 and 3, on the layout of run r7.

Scan protocol
-------------

In ``shift`` and ``capture``, ``test_mode`` is 1 and each group root takes ``scan_clk`` through its delay line.
On the layout of run r7, shift edges reach successive groups 355 to 425 ps apart at FF and 683 to 852 ps apart at SS.
Capture edges go through the bypass and are aligned.

``scan_en`` selects the bypass, so it must change only while every input of every bypass mux is low and no
delayed edge is still on its way, and it must reach every scan flop before the next edge. The tester therefore
skips two pulses around each ``scan_en`` change and changes ``scan_en`` at the point where the first skipped pulse
would have fallen. That point is 5 ns after the last falling edge of ``scan_clk``, which is later than the
slowest delayed falling edge, and 7.5 ns ahead of the next rising edge, so ``scan_clk`` is low for a whole period
on either side of it. Its margins on both sides are derived below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - step
     - ``scan_clk``
     - ``scan_en``
     - what happens
   * - load
     - pulses
     - 1
     - chains shift, groups staggered
   * - two dead cycles
     - low
     - 1 to 0
     - ``scan_en`` falls in the middle of the first, every line is quiet
   * - capture
     - one pulse
     - 0
     - all groups capture on one aligned edge through the bypass
   * - two dead cycles
     - low
     - 0 to 1
     - ``scan_en`` rises in the middle of the first
   * - unload and next load
     - pulses
     - 1
     - chains shift again

Without the dead cycles, a ``scan_en`` rise shortly after a capture edge would switch groups 2 and 3 to lines
that still carry that edge, and they would shift one bit too many. The scan shift simulation has to follow this
protocol, with the line delays of both corners.

Margins at the ``scan_en`` change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the early side, the last delayed falling edge must have left every line. The capture pulse runs down the lines
too, and when ``scan_en`` rises after capture it selects the line at pin ``B2`` of the bypass ``AO22x2``. If the
end of the line (``B1``) is still high at that moment, the mux passes a second rising edge and the group shifts
once too often. A fall of ``scan_en`` before capture can only cut the last shift pulse short after its rising
edge has passed.

The own check of the group offsets takes the latest falling edge at the end of each line less the latest falling
edge at its start, and reports what is left of the 5 ns period. It must leave at least 50 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - term
     - allowance
     - basis
   * - tester
     - 0 ps
     - In shift the constraints give every tester input a window from 0 to 1 ns after its reference edge, with a
       minimum input delay of 0, so ``scan_en`` never changes before the point. The window counts on the late side.
   * - clock uncertainty
     - 30 ps
     - the setup uncertainty of ``scan_clk``, whose falling edge the line carries
   * - on-chip variation
     - 0 ps
     - The check reads late arrivals, so the 5% derate on the line is already in its figure, 227 ps of group 3's
       4,769 ps at SS on the routed layout of run r4. The derates ahead of the line are in the select path term.
   * - select path
     - 20 ps
     - The check counts the line from its start, as if ``scan_en`` reached ``B2`` when the clock reaches ``A1``.
       On the routed layout of run r4 the earliest ``scan_en`` edge at group 3's ``B2`` came 10.7 ps ahead of the
       latest falling clock edge at the line's start (32.8 against 43.5 ps from the pins, SS, derates in). We allow
       twice that.
   * - total
     - 50 ps
     -

Group 3's line is the tightest. The check left 230.8 ps at SS and 2,858.5 ps at FF on the layout of run r3, the
layout of run r4 gives the same to 0.1 ps, that of runs l5 and r5 leaves 218.2 ps at SS and 2,853.0 ps at FF, and that
of run r7 220.7 ps at SS and 2,854.0 ps at FF.

On the late side, ``scan_en`` must reach the ``SE`` pin of every scan flop before the next rising edge reaches that
flop, 7.5 ns after the point, and the tester may use 1 ns of that time. ``scan_en`` is held by case analysis in
every mode, so its buffer tree is never timed. On the layout of run r4, repair left it a chain of ``BUFx2`` buffers
whose last ``SE`` pin sees the change 2.41 ns after the pin at SS. A timing run of that layout at SS, with ``scan_en``
launched at the point (input delay 0 from the falling edge of ``scan_clk``) and the next edge 2.5 ns later, met setup
through the bypass by 325.5 ps at worst (``SE`` of a cancel port's ``cxl_data`` flop). With the second dead cycle
the next edge comes 5 ns later still, which leaves about 4.3 ns after the tester's 1 ns. A single dead cycle would
leave this side 674.5 ps short, which is why the protocol skips two pulses.

The own check of the group offsets measures this side on each layout. It lifts the case analysis on ``scan_en``,
launches it from the falling edge of ``scan_clk``, reads the setup slack of every ``SE`` pin against the next rising
edge, adds the 5 ns of the second dead cycle and takes off the tester's 1 ns. What is left must not be negative.
Without the case analysis each flop's capture edge is the earlier of its two clock paths, which errs on the safe
side. On the layout of runs l5 and r5 the worst of the 15,448 ``SE`` pins (a desk flag flop) had 98.3 ps of slack
from the falling edge at SS, so 4,098.3 ps are left at SS and 5,414.3 ps at FF. On that of run r7 the worst, again a desk
flag flop, had 470.4 ps, which leaves 4,470.4 ps at SS and 5,560.6 ps at FF.

Simulation models
-----------------

The wrappers instantiate kit cells, so a simulation of the RTL needs cell models. The kit's own Verilog models
of ``DFFHQNx1`` and ``ICGx1`` use user-defined primitives. Verilator updates those in the same step as the edge,
before the RTL registers sample, and in our unit benches the reset synchronizer then released one edge early.
The four-state simulator ran the kit models correctly. We therefore simulate with behavioural models of the
five cells whose flop and latch update with nonblocking assignments, the same way as RTL registers. Sign-off
builds its own cell models from Liberty and needs neither.

Known limits
------------

* The lone-word rule puts ``ring_in_valid`` ahead of the output valid register, as described above.
* Two guards cover only the cycle in which two synchronizers resolve differently: the reset term of the
  account-write start and the busy check of SNAP. RTL simulation cannot produce that cycle, so no bench
  exercises them.
* ``ring_rst_n`` should stay low for at least two ring cycles, and ``tap_trst_n`` for at least two core
  cycles, so that the other side's synchronizer sees the reset in time. With a ring reset that only one edge
  samples, a snapshot answer that the reset met reaches the ring in the same cycle as the first new SNAP could,
  with no margin left.
* Counter wrap at 2\ :sup:`32` has not been simulated.
* The TAP synchronizes the status bit by bit. While a run is busy a capture may mix bits of two cycles. Once
  done is set the bits are stable.
* The per-stage delays of the lines above are estimates from a run of the line alone, as is every figure on this
  page that comes from a run of a unit alone.
