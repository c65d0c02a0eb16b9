Run r12: the reset handshake mends, laid out anew and signed off
================================================================

Three handshakes between the core, ring and TAP clocks went wrong when a reset of one side moved a toggle that the other side
could still read as an event (rows DR-16 to DR-18 of the design review). A TAP reset cleared the BIST start toggle and the
MBIST_CTRL selection, and when the toggle's fall reached the BIST controller a core cycle ahead of the other two bits, BIST
started in mid-traffic. The core's drop window closed two cycles after a short core reset while the ring could still flip an
account request, so a write that ERROR bit 1 reported lost landed after the initialization. A core reset cleared the done
toggles in the edge that raised ``core_reset``, so a done change that resolved first ended a write in flight as completed.

Before the mend
---------------

The handshake bench (``make handshake-checks``) delays chosen bits into their synchronizers and resolves a change within 15
ps of an edge at random. On the RTL of release 1.1 (commit 251b219, ``tests/test_handshake.py``, seed 1) every run fails::

    handshake tap_reset FAIL: 3 of 20 trials failed (phase 800 ps, phase 850 ps, phase 900 ps)
    handshake acct_reset FAIL: 5 of 48 trials failed (placement 0 ps, ... placement 1000 ps)
    handshake acct_done_reset FAIL: 5 of 80 trials failed (offset 5850 ps, ... offset 6050 ps)
    handshake acct_done_bist FAIL: 4 of 80 trials failed (BIST offset -50 ps, ... BIST offset 100 ps)

In the failing ``tap_reset`` trials the readies fell six cycles after the TAP reset and MBIST_STATUS read 00001. In
``acct_reset`` ``kill_ready`` first rose at P+264 instead of P+258 and the orders of the account came back with verdict 06.
In ``acct_done_reset`` STATUS showed the write done while ERROR read 0000. Seeds 2 and 3 fail the same runs.

The mend and its checks
-----------------------

Commit 2c5cd66. The TAP raises a start request for one TCK cycle after an Update-DR of 1 under MBIST_CTRL, and the BIST
controller starts on its synchronized rising edge, so ``tap_trst_n`` can only lower it. A first version dropped the
synchronized ``tap_trst_n`` altogether and failed the release testbench's ``reset_tap`` run, which lowers the pin at the core
edge after the Update-DR and wants the start dropped; the pin's synchronized copy was kept as a term that can only drop a
start. The core's drop window now lasts as long as ``core_reset`` and two cycles after it. The done toggles and the request
toggles keep their value through a reset of their own side and are cleared only while both domains are in reset.

On the mended RTL the four handshake runs pass (about a second each), all twelve testbench runs pass with the gate-open
assertions, and the gating proofs of the counters and the BIST controller pass against release 1.0 given the same mends
(``verif/gate_release_handshake.patch``). The mutants stage on the mended RTL left control mutant 102, a start on the level
of the request: the extra bench's ``bist_reset`` run (commit 3d93794) catches it, 33 errors on a copy with the mutant in the
four-state simulator and in Verilator.

The run
-------

The flow and views ran in the project's checkout from the design inputs of 2c5cd66 (``make views power-views``, eight
threads, 03:23 to 03:39 UTC, 16 minutes). The sign-off runs ran on a clean clone beside the checkout, with its ``build/``
linked to the same build folder, so that the lock is compared: ``signoff run signoff/bisha_ksg.toml -j 4 --record`` in the
peak at commit 3d9e8fa (03:39 to 05:21, 102 minutes), then with ``-D workload=shift`` at commit ba59328, which adds the
``bist_reset`` run (05:23 to 07:02, 99 minutes). In each run the shift-mode audit of the constraints
took most of the time: its checks ended after 102 and 99 minutes. The commits between 2c5cd66 and ba59328 change documents, benches, CI and sign-off's
extra bench list, not the design inputs. ``make own-checks``, ``make bist-netlist`` and ``make liberty-compare`` ran in the
checkout during the peak run. This is ``make signoff`` done step by step; ``make signoff`` itself was not run on a clean
checkout.

::

    SIGNOFF PASS bisha_ksg-peak: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bisha_ksg-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 of 9 pass

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - peak (r12)
     - shift (r12)
     - release 1.1 (r11), peak
   * - power (goal at most 42.0 mW in the peak)
     - 40.08 mW
     - 13.20 mW
     - 40.18 mW
   * - registers, clock tree, combinational, hold buffers, clock gates
     - 4.64, 3.60, 2.23, 0.19, 0.06 mW
     - 5.18, 3.39, 2.56, 0.18, 0.08 mW
     - 4.66, 3.79, 2.15, 0.18, 0.06 mW
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.30% / 1.99%
     - 0.41% / 0.50%
     - 1.33% / 2.00%
   * - setup, worst of four modes at SS
     - +81.0 ps
     - the same layout
     - +70.4 ps
   * - hold, worst of four modes at FF
     - +9.2 ps
     - the same
     - +10.2 ps
   * - port skew at SS (limit 48.5 ps), clock-pin slew at TT (limit 60 ps)
     - 42.0 ps, 38.9 ps
     - the same
     - 29.2 ps, 36.0 ps
   * - mutants with the extra bench (release 1.0 bench alone)
     - 28 of 30 (26), 18 of 20 (16) in control
     - 28 of 30 (26), 19 of 20 (16) in control, with ``bist_reset``
     - 28 of 30 (26), 19 of 20 (17)
   * - synthesized cells, placed cells, cell area
     - 95,436 (sign-off 95,422), 111,563, 15,306 um2
     - the same
     - 95,938, 113,047, 15,343 um2
   * - hold buffers
     - 5,175
     - the same
     - 5,989

The hold limit is release 1.0's +7.9 ps kept, and +9.2 ps meets it with 1.3 ps to spare; the worst path is a scan path from
bank 2's look-ahead flop into bank 3's chain, in every mode. Port skew rose from 29.2 to 42.0 ps on the new trees (worst
``u_verdict.in_data_q[13]``, 42 ps ahead of the mean of 382 ps), within the limit.

Own checks and views
--------------------

* ``make own-checks``: 9 of 9. SLVT 0.00% of 111,563 cells, starting utilization 54.00%, group offsets 308.9 ps at FF and
  612.7 ps at SS (limit 300), the last line edge 220.5 ps ahead of the ``scan_en`` change at SS (limit 50) and ``scan_en``
  4,601.1 ps ahead of the next edge, no unknown control output after reset (0 of 5,566, RTL and netlist), scan shift through
  all 16 chains at SS and FF, and the four handshake runs.
* ``make bist-netlist``: 2,819 core cycles, pass.
* ``make liberty-compare``: 0 faults at 5 ps, the largest difference 1.3 ps (``scan_out[15]``, latest clock to output at SS);
  mean clock latencies at the registers 383.2 ps (SS) and 207.0 ps (FF) for ``core_clk``.
* CI's ``.ci/run`` on a clean clone of ba59328 with an empty HOME: 9 of 9 steps passed in 16 minutes.

What was not done
-----------------

No ``--release`` run of this design was made. The group 3 offset at FF has 8.9 ps to spare against 300 ps, down from
29.5 ps; no effort was made to widen it, since it passes. The handshake runs ran in the four-state simulator only.
