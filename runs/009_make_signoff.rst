Run 009: the second electrical repair and make signoff
======================================================

Run 009 rebuilt the block from run 008's repaired database through three new
or changed stages, then ran ``make signoff`` once the views were committed.

Build folder
------------

A clean clone of main, with its build folder seeded by a copy of run 008's
stage results. Every stage is keyed by the content of its inputs, so make
took run 008's results up to the repair stage (``5_2_repair.odb``) as they
were, since none of their inputs changed, and rebuilt everything from the new
electrical stage on. The stages up to the repair stage were therefore not
run again in run 009; their times are in the record of run 008.

Invocations
-----------

All at 8 threads from the clock tree on (4 for extractions and views), in the
one clone.

.. list-table::
   :header-rows: 1

   * - Commit
     - Target
     - What ran
   * - d7030a9 to 450a7fd
     - ``make electrical``
     - the electrical stage's first five tries (run record "Run 009: second electrical repair")
   * - f5531ae
     - ``make electrical``
     - sixth try: 10.8 min repair and detailed route, 10.4 min antenna rounds, 1.4 min extraction and count
   * - fcf3071
     - ``make -j3 all views``
     - setup stage, first try (10.3 min, left -0.313 ns); the hold ECO was stopped
   * - 90f0616
     - ``make -j3 all views``
     - setup stage, second try (10.3 min and 1.4 min, left -0.131 ns); the hold ECO was stopped
   * - c48dd15
     - ``make -j3 all views``
     - hold ECO (0.8 min extraction, 18.7 min), final (3.2 min), GDS (0.3 min), final timing, images, views (6 min)
   * - d5176fb
     - ``make views-update``, commit
     - the Liberty views and hand-off SDC renewed in views/ (the abstract did not change)
   * - d5176fb
     - ``make signoff SIGNOFF_FLAGS=--record``
     - no stage rebuilt (every key matched); stopped during sign-off, whose slack check failed only on its stale pending row (the flow had read the scan_in[2] path as -0.158 ns, sign-off as +0.079 ns)
   * - f6393d0
     - ``make signoff SIGNOFF_FLAGS=--record``
     - no stage rebuilt; the sign-off run (45 min, from 21:28 to 22:14) and the project checks

Sign-off
--------

At f6393d0, from the sign-off run's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2679 s
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS rxeq: 31 passed; not applicable: frozen, levels, record

Figures (report.json, committed in runs/signoff.csv): setup +0.079 ns func
at ss (``scan_in[2]`` to ``lane[0].mac.cap_x_update[18]_reg/SCD``), +1.308
tt, +1.864 ff; hold +0.169 ns ss, +0.038 ns ff; output hold at ff +0.349 ns;
shift setup +8.923 ns at ss, hold +0.038 ns at ff; 0 antenna nets; 0 pins
over slew or capacitance at any corner, port buffers pass; clock-pin slew at
typical 134.2 ps; DRC 0 (density not run), LVS clean; IR drop 0.46 %
(8.3 mV); 148.1 mW (SRAMs 47.8, clock 35.6); cell area 731,685 um2.

The flow's own check of the final database at ss (its extraction with
sign-off's rules) had read the scan_in[2] path as -0.158 ns. The path's
arrival is the same in both (15.889 and 15.652 ns counted from the same
edge, 0.237 ns apart), and so is the capture; the difference is the port
budget's reference register, which the SDC helper chooses as the register
nearest the mean arrival: sign-off took one at 3.583 ns, the flow's session
one at 3.819 ns. The flow's session was not examined further.

Project checks
--------------

Run by the same ``make signoff`` after the sign-off run (37 min in all; the
invocation took 78 min and exited non-zero, since the clock check fails):

.. code-block:: text

   PASS outline / utilization (utilization over the L: 45.03%) / notch / pins   (floorplan check)
   scan_shift: PASS, 9 chains, 8573 flops, 549 s
   four_state: PASS, 2 s
   clock_targets slow: FAIL insertion 4.189 ns (max 3.5), skew 1.219 ns (max 0.7) over 7726 unscheduled
        registers (mean 3.577 ns), worst offset +0.740 ns in history0 (max +-2.0)
   clock_targets fast: PASS insertion 1.543 ns (max 3.5), skew 0.446 ns (max 0.7)
   capture_order: PASS (tightest margin +0.086 ns at ff, +0.362 ns at ss)
   skew_schedule: FAIL (16 of 28 arrivals more than 0.15 ns off their intended value at ss)
   hold_buffer_share: 261 hold cells with 2612.5 um2 of 731685.5 um2, 0.36% (under 8.0%)
   check_views: 0 problems in gds, lef, netlist, lib, sdc

The clock tree is run 008's (run 009 changed only the forwarded clock's
branch), so its figures match run 008's within 3 ps. The schedule and
hold-share tables in views/ were renewed from this run.
