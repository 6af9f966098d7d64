Run 010: the schedule tolerance from the served paths, and the release run
==========================================================================

Run 010 rebuilt no stage. It judged run 009's final database again with a
schedule check whose tolerance now comes from the paths the schedule serves,
ran ``make signoff`` at the commit that made that change, and ran
``signoff run --release`` for the first time.

Cause
-----

The schedule check held every achieved arrival to 0.15 ns of its intended
one at ss and 0.10 ns at ff. No path called for those figures, and on run
009 they failed 16 of the 28 rows while every served path kept positive slack
at both corners. The rows that missed lie in all four lanes. Their capture
groups sit up to +0.284 ns after the unscheduled registers' mean, and their
macro pins follow by their lag.

Fix
---

Every group of the schedule has offset 0, so each is clocked with the
unscheduled registers at the other end of its paths (the lane's address,
write-data and multiplier registers). Those paths, like every stage, are
budgeted for the 0.7 ns of skew that the specification allows among
unscheduled flops, and that window reaches 0.35 ns either way of their mean.
The check now holds each arrival within 0.35 ns of its intended one at both
corners (``scripts/clock_checks.py``, half of ``--max-skew``). The derivation
is in the specification, section "Clock tree and skew schedule". The
capture-order rule still judges the order of each macro pin and its capture
registers, and the served paths must still keep setup and hold slack at both
corners.

On run 009 the read paths keep at least 5.06 ns of setup slack at ss and the
address and write-data pins at least 10.5 ns, so the tolerance is far inside
what the paths could absorb. The tolerance is not scaled at ff, so it is
looser there relative to the fast corner's delays, and the ss corner binds.

Results
-------

From ``make signoff SIGNOFF_FLAGS=--record`` at 89590fb, in run 009's clone
with its build folder (every stage key matched, so nothing was rebuilt; 72 min
in all, 41 min of it the sign-off run):

.. code-block:: text

   SIGNOFF PASS rxeq: 31 passed; not applicable: frozen, levels, record
   scan_shift: PASS, 9 chains, 8573 flops, 457 s
   four_state: PASS, 2 s
   clock_targets slow: FAIL insertion 4.189 ns (max 3.5), skew 1.219 ns (max 0.7) over 7726 unscheduled
        registers (mean 3.577 ns), worst offset +0.740 ns in history0 (max +-2.0)
   clock_targets fast: PASS insertion 1.543 ns (max 3.5), skew 0.446 ns (max 0.7) over 7726 unscheduled
        registers (mean 1.314 ns), worst offset +0.294 ns in history0 (max +-2.0)
   capture_order: PASS (late capture + hold + 0.050 ns <= early macro clock, common path pessimism removed)
   skew_schedule: PASS (12 groups, every capture pattern matched, tolerance 0.350 ns at both corners with
        intended offsets scaled by 0.367 at fast, served paths' setup and hold slack at both corners)
   hold_buffer_share: 261 hold cells with 2612.5 um2 of 731685.5 um2, 0.36% (under 8.0%)
   check_views: 0 problems in gds, lef, netlist, lib, sdc

The floorplan check was not run again, since its inputs had not changed; its
report from the placement stage reads 45.03% over the L and passes. The
sign-off figures equal run 009's to the last digit, and runs/signoff.csv did
not change.

.. list-table::
   :header-rows: 1

   * - Schedule check
     - Run 009 (0.15 ns at ss, 0.10 ns at ff)
     - Run 010 (0.35 ns at both corners)
   * - rows within tolerance
     - 12 of 28
     - 28 of 28
   * - largest distance from the intended arrival at ss
     - +0.290 ns (history0, clk1)
     - +0.290 ns (history0, clk1)
   * - largest distance at ff
     - +0.129 ns (history0, clk1)
     - +0.129 ns (history0, clk1)
   * - verdict
     - FAIL
     - PASS

The check was also run on the same database with a copy of the schedule in
which history0 asks for an offset of +1.0 ns. It failed that group at ss
(intended +1.000 ns, achieved +0.284 ns for the capture registers, and
+1.450 against +0.740 for the macro pin) and exited 1. At ff the same rows
passed (intended +0.367, achieved +0.114), which is the looseness at ff noted
above.

Release run
-----------

``signoff run signoff/rxeq.toml --release`` ran at 89590fb on the same
database, beside the make signoff (46 min):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2713 s
         note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rxeq: 32 passed; not applicable: frozen, levels

The release bars pass. The project's own clock-target check is not one of
them, and it still fails at ss.

Clock tree
----------

The clock tree is run 008's. To see where its insertion goes after
extraction, the latest unscheduled register's clock path was reported on the
final database with sign-off's ss parasitics (``report_checks -format
full_clock_expanded``):

.. code-block:: text

   fanout  cap    slew   delay   time
        3  0.300  0.465  0.468  0.534 ^ clock_port/X (buf_16)
        6  0.340  0.524  0.740  1.274 ^ clkbuf_0_core_clk_regs/X (buf_16)
        2  0.130  0.220  0.504  1.778 ^ clkbuf_2_1_0_core_clk_regs/X (buf_16)
        5  0.352  0.540  0.616  2.394 ^ clkbuf_3_2_0_core_clk_regs/X (buf_16)
       11  0.315  0.486  0.689  3.083 ^ clkbuf_4_5__f_core_clk_regs/X (buf_16)
        6  0.247  0.386  0.696  3.779 ^ clkbuf_leaf2_130_core_clk_regs/X (clkbuf_16)
       10  0.035  0.090  0.408  4.187 ^ clkbuf_leaf_438_core_clk_regs/X (clkbuf_16)

The port buffer and the root take 1.27 ns, and three of the four levels
below drive 0.25 to 0.35 pF each, where the specification's budget allows a
level 0.12 pF. The earliest register (``lane[3].mac.filter_multiply.k3[8]_reg``,
2.969 ns) shares the root and then passes levels of 0.05 to 0.22 pF. Of the
7,726 unscheduled registers, 5,519 are later than 3.5 ns at ss, so the miss
lies in the whole tree and not in a few late branches.

Not done
--------

The clock tree did not change, so the core_clk insertion (4.189 ns at ss)
and skew (1.219 ns) still miss the specification's 3.5 ns and 0.7 ns.
DRC density was not checked by sign-off.
