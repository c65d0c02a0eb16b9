Protocol models
===============

The kill and cancel protocol of BISHA-KSG is checked in two Murphi models as well as in simulation. The message model
(``model/murphi/ksg_messages.m``) lets every unit take its steps in any order, so that every interleaving of orders, kills,
releases, retires, cancels and credits is tried. The pipeline model (``model/murphi/ksg_pipeline.m``) steps the verdict
pipeline, the live-order table with its write buffers, the kill manager, the sweeper and the cancel ports together, one core
cycle at a time. Both follow the rules of :doc:`interface`, :doc:`specification` and :doc:`sweep` as the RTL implements them,
at the smallest sizes at which requests collide.

``make model`` runs both models with rumur (Debian package ``rumur``), outside CI. The runner ``model/murphi/run_model.py``
writes each variant with its constants into the build folder, has rumur generate the verifier with deadlock detection, compiles
it with ``gcc -O2 -mcx16`` and runs it with four threads and a limit of five minutes. A run passes only with rumur's "No error
found" and every cover reached. A time-out, a missing result, an error or an unreached cover fails it. ``make model-faults``
runs the fault variants below, each of which must fail with its own message.

Message model
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - steps
   * - command source
     - A kill or a release of any node, whenever ``kill_ready`` would be 1. The manager must be idle, no release completion
       may wait, and a kill needs a free sweep record.
   * - kill manager
     - A kill sets its flag, then broadcasts, acknowledges and queues its sweep record in one step. A release marks the
       node's youngest queued or running record, or clears the flag at once. A command already taken goes ahead of a release
       completion. A kill or release of the node supersedes a mark, also one whose pass has ended and whose completion has
       not run yet.
   * - verdict
     - An order (handle, firm, port) reads its flags when it is taken. Its verdict comes later, with the race check of any
       kill acknowledged in between and the handle check.
   * - sweeper
     - A pass takes up to ``KILL_SLOTS`` records and rescans every flagged port whose queue and emitter are empty. Each step
       sweeps a row, moves the matching LIVE entries to OWED and writes one word per port. After a lost word the rest of the
       pass's words for that port are dropped and the port is flagged.
   * - cancel port
     - The emitter fetches the owed bits of a word as it reads it and clears them on retires. It sends the lowest bank
       first, one cancel per credit.
   * - exchange
     - It fills or rejects an open order, confirms a cancel, drops a cancel of a filled order and returns one credit per
       cancel. A retire follows a fill or a cancel after any delay.

.. list-table:: Sizes of the message model
   :header-rows: 1
   :widths: 40 14 46

   * - constant
     - value
     - in the design
   * - banks x rows (handles)
     - 2 x 2
     - 8 x 256
   * - exchange ports
     - 2
     - 4
   * - firms, plus one session over both
     - 2 + 1
     - five levels of nodes
   * - ``KILL_SLOTS``, sweep records
     - 2, 2
     - 2, 16
   * - cancel queue depth
     - 1 word
     - 128 words, a read register and two word slots
   * - orders in flight
     - 1
     - 5 stages
   * - credit window
     - 1
     - up to 255
   * - orders, commands
     - 2, 3
     - unbounded

The ports are a scalarset, so rumur folds states that differ only by a swap of the two ports.

Pipeline model
--------------

Each rule of the pipeline model is one core cycle: an order offered (or none), and one more input, which is a kill or release
command, a retire, or the return of credits to a port. The cycle computes every register from the values before the edge.
The model keeps three verdict stages (session read, firm read, verdict), the handle states and ports, the bank contents, a
four-entry write buffer per bank with the ready throttle at three, the flush of a buffer that holds ready low at most one cycle
in four, the kill manager with its command register, sweep records and release marks, the sweeper with its slots, rescans and
the drop after a lost word, and the cancel queues and emitters. A sweep row is read, compared and committed in one cycle. A
buffered row is read from the buffer, the youngest entry first. A retire wins over a match or a cancel of its handle at the
same edge.

Port 0 starts without credits. From any state the sources can stop: no more orders, commands or retires, and credits on every
port. The block must then drain, with every command acknowledged and every owed cancel sent, within 40 cycles.

.. list-table:: Runs of the pipeline model
   :header-rows: 1
   :widths: 24 14 12 12 38

   * - run
     - exchange ports
     - orders
     - commands
     - reaches
   * - ``pipeline``
     - 2
     - 2
     - 3
     - release marks, supersedes, the race check, a kill of a node whose release completion waits
   * - ``pipeline_buffers``
     - 2
     - 3
     - 1
     - ready held low by a buffer, flush cycles, two buffered writes of one row, a pass over a row still in the buffer
   * - ``pipeline_one_port``
     - 1
     - 3
     - 3
     - lost words, rescans in a pass with kills, and all of the above on one port

The other sizes are those of the message model.

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - property
     - check
   * - ownership
     - A handle is FREE exactly when no order holds it. An order is accepted only on a FREE handle, never on one that the
       exchange still holds, and the stored port is the order's port. Every retire names a handle in use.
   * - kill
     - No order under a node is accepted after the node's kill is acknowledged, and in the pipeline model not in the cycle of
       the acknowledgement either. An acknowledged kill keeps its flag until a release is acknowledged DONE.
   * - cancels
     - A cancel goes only to an OWED handle, on its order's port, for an order that was live when a kill of one of its nodes
       was acknowledged. Every order gets at most one, and none after its retire.
   * - data
     - The sweeper reads an entry only after it was written, and the entry it reads is that of the handle's current order
       (pipeline model).
   * - order
     - The cancels that a port sends from the words of one pass are in ascending handle order.
   * - deadlock
     - Once the block is quiet, no owed cancel is left and no command is open. The message model has no stuck state outside
       quiet, and a second run with two commands proves that quiet can always be reached. In the pipeline model the block
       drains within 40 cycles once the sources stop.
   * - resources
     - No write buffer, sweep record or queue overflows, and there is one acknowledgement a cycle at most. A flag is never set
       and cleared in one cycle, and a buffer that holds ready low is written within four cycles.

Each model also names cases that it must reach (covers), such as an order met by the race check, an order offered on an OWED
handle, a release marked on a running sweep, a kill of a node whose release completion waits, a rescan pass, a lost word and a
flush cycle. A case that needs more orders or commands than a run allows counts as reached in that run.

The order check follows the words of one pass. The exception of :doc:`interface` (a word for a retired order sends the cancel
of the handle's next order on the same port early) is therefore allowed by construction, and no cover shows it separately.

What the models leave out
-------------------------

* Desks, accounts and symbols. A firm and a session stand for the five levels, since every level reaches the sweeper as a node
  compared against an entry field. The account and symbol read-modify-write and its ready hold are not modelled.
* The sweep's look-ahead, issue, read, compare and commit stages, which the pipeline model folds into one cycle. The retires
  that each stage removes are therefore covered only as a retire at the edge of the match.
* The four ports' shared fetch port and its round-robin grant. The emitter fetches at once.
* Release broadcasts that clear an in-flight order's flag bit. They only let an order of a node that has just been released
  through, which is no part of the kill invariant.
* Invalid commands, session drops as a separate operation, tags and acknowledgement order, counters, the ring, the TAP, BIST
  and resets.
* The exact latencies of :doc:`interface`. The pipeline model keeps the relative order of flag read, broadcast, verdict and
  acknowledgement but not their cycle numbers.
* More than two orders with more than one command on two ports, and more than one order in flight in the message model. These
  sizes ran past five minutes. The pipeline model with three orders, two commands and two ports had explored 14 million states
  at 290 s, and the message model with three orders 22 million states at 101 s with its queue still growing, when they were
  stopped. Two orders in flight are stepped cycle by cycle in the pipeline model.
* A stale word waiting in a queue behind a word of an earlier pass, in the pipeline model. That takes three orders, two kills and
  two ports, which no pipeline run has. The message model reaches it.

Decisions in writing the models
-------------------------------

* A command already taken goes ahead of a release completion, and ``kill_ready`` is 0 while a completion waits. A kill or
  release of the node in that window supersedes the waiting release. This is the rule of the kill manager. Both models had
  first let the completion go first, which is also safe but is not what the RTL does.
* A pass takes queued records and rescans flagged idle ports at once, and a rescan needs the port's queue and its emitter
  empty, as in the sweeper.
* After a lost word the rest of the pass's words for that port are dropped, so that the rescan sends them after the words
  already queued and the pass stays ascending.
* The emitter takes a snapshot of the owed bits when it fetches a word and clears bits on retires and its own cancels. A
  handle that becomes OWED after the fetch is left to its own word. The models had first looked up the live state at each
  cancel.
* Releases of one node are bounded to two open at a time, and commands to three, which is enough for a kill, a release and a
  second kill of one node.
* Rumur proves a liveness property only after the search, and for the message model at full size that took far longer than the
  five minutes. The full-size run therefore checks deadlock as a state outside quiet with no enabled step, and the run
  ``messages_drain`` proves the liveness property with two commands. The stuck check is complete only if the message model
  has no cycle of steps outside quiet. We expect none, since every step uses up an order or a command or moves a command, a
  record, a word, a credit or a handle state forward, but the tool does not check that at full size.

Results
-------

All five runs of ``make model`` passed, with rumur 2025.02.02, four threads and ``gcc -O2 -mcx16``, in 7 minutes 17 seconds
together:

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 12 10

   * - run
     - constants changed
     - states
     - rules fired
     - seconds
   * - ``messages``
     - none
     - 11,218,208
     - 61,756,694
     - 62
   * - ``messages_drain``
     - two commands, liveness proved
     - 1,347,487
     - 6,816,761
     - 25
   * - ``pipeline``
     - none
     - 3,553,767
     - 13,471,146
     - 67
   * - ``pipeline_buffers``
     - three orders, one command
     - 3,756,442
     - 15,332,452
     - 80
   * - ``pipeline_one_port``
     - one port, three orders
     - 10,370,709
     - 47,377,450
     - 173

The models as they stood before these runs did not end within five minutes. The message model had explored 67.6 million
states when it was stopped, with 27 million still queued, and the pipeline model 20 million. The message model was cut to one
order in flight, two orders and port symmetry, and the pipeline model to the three runs above with port 0 alone starting
without credits.

Counterexamples
---------------

The fault variants (constant ``FAULT``) select a rule that was considered and rejected. ``make model-faults`` runs every
variant that fails at the sizes above and passes only if each fails with its own message. Most run with one thread, which
searches breadth first, so that the trace in the log is a shortest one. The pipeline variant without rescans needs all four
threads to end in time, so its trace may be longer than needed. Each trace became a case of ``model_cases()`` in
``tb/ksg_tb_model.svh``, in which sessions stand for the model's firms.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - variant and failure
     - trace
     - bench case
   * - Message model without the port check, "cancel on the wrong exchange port" (6,973,980 states, 130 s).
     - Order A (handle 0, port 0) is accepted and killed, and its word waits for a credit on port 0. A is filled and
       retired, order B reuses handle 0 on port 1 and is killed. Port 0 reads the old word and cancels B on port 0.
     - ``model_stale_word``. Port 0 holds the word of handle 1900, whose order is filled and whose handle is reused on port
       1. Exactly one cancel must leave, on port 1, and none on port 0 once it gets credits. A second pass of the case keeps
       both orders on port 2.
   * - Message model accepting on an OWED handle, "order for a handle the exchange still holds" (77,530 states).
     - Order A on handle 0 is accepted and matched. Order B on handle 0 is accepted while A's cancel is owed.
     - ``model_owed_reuse``. Handle 1801 is owed on a port without credits. The next order on it must be rejected with bit
       6, and A must still get its cancel.
   * - Message model without the race check, "order accepted under an acknowledged kill" (2,348 states).
     - An order of firm 0 reads its flag. The kill of firm 0 then sets the flag and is acknowledged, and the order's verdict
       accepts it.
     - ``model_race``. A session kill follows an order of that session by 0 to 7 cycles. At least one order must carry the
       race bit, and the scoreboard rejects any acceptance after the acknowledgement.
   * - Message model without rescans, "no owed cancel left behind" (1,384,353 states, 21 s).
     - Orders on handles 0 and 2 (rows 0 and 1) of port 0 are matched by one pass. Row 1's word finds the queue full and is
       lost, and handle 2 is never cancelled.
     - ``model_rescan``. 160 orders in 160 rows of port 1, which has no credits, and one kill, so that words are lost. All
       160 cancels must leave, in ascending handle order.
   * - Message model completing a release at once, "cancel for an order under no kill" (588,912 states).
     - A kill of firm 0 is acknowledged and a release clears the flag before the pass. An order of firm 0 is accepted, and
       the pass cancels it.
     - ``model_release``. A release during the pass must wait for its end, an order offered meanwhile must be rejected, and
       an order accepted after the release must get no cancel.
   * - Pipeline model accepting on an OWED handle, "order accepted on a handle that is still in use" (1,626,850 states,
       98 s).
     - Cycle 1 brings an order on handle 0 and cycle 3 a kill of firm 0. An order of firm 1 on handle 0 follows in cycle 5
       and is accepted in cycle 8, while handle 0 is OWED.
     - ``model_owed_reuse``
   * - Pipeline model broadcasting only to the stages before the verdict, "order accepted at the acknowledgement of its
       kill" (78,254 states).
     - Cycle 1 brings an order of firm 0 and cycle 2 a kill of firm 0. The order's verdict falls in the cycle of the
       acknowledgement.
     - ``model_race``
   * - Pipeline model completing a release from the marks seen at the end of the pass, "a quiet block has no open command"
       (380,762 states).
     - A kill of firm 0 comes in cycle 1 and a release of firm 0 in cycle 5. The release marks the record at the edge that
       ends its pass, the pass end sees the marks from before that edge, and the release is never acknowledged.
     - ``model_release_at_pass_end``. A release follows the kill's acknowledgement by 248 to 263 cycles, one offset a pass,
       so that one of them lands at the edge that ends the pass. Every release must be acknowledged.
   * - Pipeline model without rescans, "no owed cancel left behind" (sizes of ``pipeline_one_port``, 2,934,324 states and
       37 s in the run above, which vary with the threads).
     - Port 0 has no credits. Pass 1 matches handles 0 and 2, and row 0's word waits in the emitter and row 1's word in the
       queue. Pass 2 matches handle 1, and its word is lost.
     - ``model_rescan``

Two more cases come from covers rather than faults. The cover "kill of a node whose release waits for its completion" became
``model_supersede``, in which a kill of a node whose release waits must supersede the release, and a second release must wait
for the second pass.

The other variants do not fail at these sizes, so the models don't check those rules:

* Without the port check the pipeline runs pass, because the emitter fetches a word's owed bits at once, before a handle can
  be reused. Only the message model, whose steps can wait, reaches the stale word.
* A release completed at once fails only in the message model. In the pipeline model a pass of two rows ends before an order
  taken after the release reaches its verdict.
* Reading the oldest buffered entry of a row instead of the youngest passes in ``pipeline_buffers``. Two entries of one row
  with different firms stay buffered only while a pass keeps the bank busy, and with two rows an order of a killed firm can't
  be accepted during its own pass. The bypass is left to the testbench run ``one_bank`` (see :doc:`verification`).
* Without the flush of a buffer that holds ready low, ``pipeline_buffers`` only misses its flush cover. A pass of two rows
  never holds a bank for four cycles, so the deadlock of that rule needs the full table. It is left to the run
  ``one_bank`` as well.

The bench cases were run with the testbench built by Verilator from the current RTL, in the run ``+test=release``, which
plays them after its own case and a core reset. The run ended with ``BENCH PASS`` and no error after 19,867 cycles, and so
did the same run in the four-state simulator. One of
the eight orders of ``model_race`` carried the race bit, the rescan case lost 29 words to the full queue and sent all its
cancels in order, and the counters showed two stale skips over all the cases. In ``model_release_at_pass_end`` the release was
acknowledged 12 cycles after its transfer at the first offset, one cycle sooner at each later offset down to 5, and 4 cycles
after it, the bound of a release with no sweep left, from offset 256 on. The case fails unless some releases wait for the
pass and some do not. With the race offsets moved 20 cycles later and the release offsets to 100 to 115, both checks failed,
as they should.
