Run a1: why the shift-mode timing audit at SS outlasted its time-out
=====================================================================

In the whole runs r2 and r3 the checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` were never judged, because the
sign-off's audit session of the ``shift`` mode at SS was stopped at its 60-minute time-out. The audit first times every
clock pair, then searches the paths from and to every port one port at a time, then replays the path exceptions and searches
every port again. In r2 the last line it wrote was the first survey's entry for ``tap_tms``, the last port in its order; the
second survey, which writes nothing for a port whose paths are all excepted, was under way when the time-out came.

What we ran
-----------

We ran a copy of that session's script on the layout and parasitics of run r2, with timestamps added around each port's search,
alone on one thread while the flow and other work used the rest of the machine. We also timed six port searches
(``find_timing_paths -path_delay min_max`` from or to one port) in sessions of their own, with the constraints changed one
way at a time. None of these changes is meant for the design; they only locate the cost.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - constraints
     - from ``ord_in_data[0]``
     - from ``scan_in[2]``
     - from ``tap_tms``
   * - ``func.sdc``
     - 0.58 s
     - 0.62 s
     - 0.71 s
   * - ``shift.sdc`` as committed
     - 6.4 s
     - 4.5 s
     - 4.4 s
   * - without the false path to the functional outputs
     - 7.1 s
     - 4.5 s
     - 4.7 s
   * - without the disabled D checks of the scan flops
     - 3.1 s
     - 3.1 s
     - 3.0 s
   * - tester ports on plain ``-clock`` instead of a reference pin
     - 5.8 s
     - 5.8 s
     - 5.0 s
   * - ``scan_en`` held at 0, so the bypass feeds every group
     - 1.4 s
     - 1.3 s
     - 1.7 s
   * - group clocks created at the mux outputs instead of generated from ``scan_clk``
     - 0.9 s
     - 1.0 s
     - 0.9 s

Searches to an output took under 20 ms in every case.

Diagnosis
---------

No search hangs. Each search from an input takes about 4.5 s in ``shift`` against 0.6 s in ``func``, and nearly all of the
difference goes with the four group clocks and the ring clock generated from ``scan_clk`` behind the delay lines. Our reading is
that each search works out their latencies again, which with ``scan_en`` at 1 run through up to 43 delay stages and the trees
behind them; we did not trace this inside the timer. The copy of the session took 33 minutes for the first survey: 9 minutes for
the clock pairs, 24 minutes for the 276 inputs at 4 to 7 s each, and 0.1 s for the 338 outputs. The second survey, after the
exceptions are replayed, and the list of port registers took 35 minutes more, with 26 minutes in the input searches, so the
audit took 68.9 minutes in all. That is simply over the 60-minute limit.

The generated clocks are what the specification asks for and what the timing of the stagger needs: group clocks created at the mux
outputs would lose the delay from the ``scan_clk`` pin through the lines, and ``scan_en`` must be held at 1 in this mode so
that the lines, not the bypass, clock the groups. No input gates or selects a clock ahead of its reference pin here, since
``test_mode`` and ``scan_en`` are both held by case analysis.

Fix
---

The configuration now sets ``patience = 2``, which doubles every time-out of the sign-off run and covers the measured 69
minutes with margin (commit 2c4d414). The constraints are unchanged. Run r5 is the first whole run with it.
