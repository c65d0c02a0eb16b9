Runs g1 and g2: the gated RTL of release 1.1 before layout
==========================================================

Release 1.1 puts 176 clock gates in front of 11,046 register bits (commit 3bd7db1, doc/specification.rst, section "Clock
gating"). Before any layout we checked that the gated units still do what the release 1.0 units did, that the counters
carry across their byte wraps, and that sign-off's function checks pass with the release 1.0 testbench unchanged. Every
figure below is from runs on the RTL of 3bd7db1, with the checks as committed in 63df565 and 77dc45b.

Sign-off's rtl check then stopped on that RTL: the counter bytes, clocked by four gates, formed an array written on several
clocks, which its reader leaves as an unmapped memory. Commit 66a81e0 packs them into one vector, after which the rtl check
passes 6 of 6, the counters' proof against release 1.0 is equal, the twelve runs with the gate-open assertions pass and the
counter wrap bench passes (70,000 orders, 68,924 accepted). Synthesis gives the same 95,938 cells and 23,330.4 um2.

Gate equivalence
----------------

``make gate-equiv`` proves each gated unit twice: against its release 1.0 RTL, read from commit 4fd3855, with each gate
folded into its registers as a load enable and ``scan_en`` at 0, and against its own RTL with the gates as cells.

.. list-table::
   :header-rows: 1

   * - unit
     - proofs
     - against 1.0
     - against own RTL
     - seconds
   * - ``ksg_live_bank``, BANK 0 to 7
     - 8
     - equal
     - equal
     - 5 to 6 each
   * - ``ksg_flags``
     - 1
     - equal
     - equal
     - 3
   * - ``ksg_counters``
     - 1
     - equal
     - equal
     - 3
   * - ``ksg_kill_manager``, KILL_SLOTS 2
     - 1
     - equal
     - equal
     - 6
   * - ``ksg_cancel_port``, PORT 0 to 3
     - 4
     - equal
     - equal
     - 2 each
   * - ``ksg_mbist``
     - 1
     - equal
     - equal
     - 2

All 16 pass, 72 s in all on four threads. ``make test-gate-equiv`` passed 2 of 2: an unchanged bank 2 is equal, and a bank 2
whose group enable misses its cancel term is not equal to release 1.0 (18 s).

Benches
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make gate-checks``, the twelve testbench runs with the gate-open assertions bound
     - 12 of 12 pass, no assertion fired (about 16 s)
   * - ``make test-gate-checks``
     - 7 of 7: the design passes, and one gate held open in each of six units fires that gate's assertion alone
   * - ``make counter-wrap``, 70,000 orders with snapshots around the wraps of byte 0 and byte 1
     - ``counter_wrap PASS`` (2 s)
   * - ``make test-counter-wrap``
     - 5 of 5: the RTL passes, and a stuck carry, a lost event, a flat snapshot and a missing file fail

Sign-off's function checks
--------------------------

``signoff run signoff/bisha_ksg.toml -j 4 --only lock,design,bench,coverage,mutants`` ran first with the release 1.0
testbench alone, then with the extra port-level bench ``verif/ksg_extra_tb.sv`` as ``[[extra_bench]]``.

.. list-table::
   :header-rows: 1

   * - check
     - testbench alone
     - with the extra bench
   * - lock
     - pass, 3 of 3
     - not run
   * - design
     - pass, 14 of 14
     - pass, 14 of 14
   * - bench
     - pass, 12 of 12 runs
     - pass, 14 runs
   * - coverage
     - lines 99.825% (1,144 of 1,146), branches 99.778% (450 of 451)
     - the same
   * - mutants, all modules
     - **fail**, 25 of 30 (bar 26)
     - pass, 27 of 30
   * - mutants, control
     - pass, 15 of 20 (bar 14)
     - pass, 17 of 20

A first try put the gate-open assertions into the testbench's file list. The design check failed it (``bench/inside``: the
bench reaches inside the design through ``bind``), so the assertions run in ``make gate-checks`` only, and sign-off's mutants
don't meet them.

Release 1.0 caught 28 of 30 with the same testbench. The draw follows the RTL, so it moved with the gated units. Of the five
survivors, 9 is the one that release 1.0 also left (the group 1 bypass select, which only cell delays can show). Survivor 12
leaves desk 23 unable to be set. The testbench kills desks from random pools, and 13 of 80 seeds that we tried catch it, but
none of its twelve runs does, so the ``desk_flags`` run of the extra bench kills and releases all 256 desks. Survivor 28 stops
the BIST status gate from opening on compares at addresses 128 to 255, which only the banks and the account table have. No
testbench run fails a compare there, so ``bist_capture`` loses a write with two capture pulses in March element M1 and expects
the fail bits of the eight banks and the account table. Survivor 15 holds one bank gate open and survivor 21 lets
``completion_end`` act during initialization. Neither changes a register, as the proofs of doc/verification.rst (section
"Clock gating checks") show.

Sign-off counts an extra bench in a normal run but not at a release, so a release run of this RTL would read 25 of 30 and fail
the mutants check.

Run g2: the frozen RTL
----------------------

The same sign-off stages on commit 66a81e0, whose counter bytes are packed, passed lock, design, bench,
coverage (lines 99.8%, branches 99.8%) and mutants. With the memory gone, sign-off's prover reads the whole design and tries
each survivor for equivalence.

.. list-table::
   :header-rows: 1

   * - benches counted
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
   * - release 1.0 testbench alone, as at a release
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
   * - with the extra bench
     - 28 of 30, survivor 15 proved equivalent
     - 19 of 20, two proved equivalent, one set aside and redrawn

The survivors are 9 (as in release 1.0) and 21 in the draw over all modules, and 105 in control, an inverted bit 7 of byte 3 of
counter 9 at its adder, which only 2^31 events reach. The packed vector renamed the counters' registers, so the control draw
holds other mutants than in run g1 under numbers 104 to 108. ``gatesim`` of sign-off passed 24 of 24 on the synthesized
netlist of this RTL and on the routed netlist of run l8's trial g (556 s).

