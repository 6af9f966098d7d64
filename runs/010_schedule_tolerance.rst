Run 010: schedule tolerance, feed corridors and the release run
===============================================================

Run 010 rebuilt no stage of the layout. It judged run 009's final database
again with a schedule check whose tolerance now comes from the paths the
schedule serves, ran ``make signoff`` at the commit that made that change,
and ran ``signoff run --release`` for the first time. It then opened the
abstract's met5 blockage in front of the supply strap ends and ran ``make
signoff`` once more on the new views.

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
them, and it still fails at ss. After the abstract's feed corridors (below),
``signoff run --release`` ran again at ff71b7b on the same database (41 min)
and passed with the same 32 checks.

Abstract feed corridors
-----------------------

The integration notes listed one hand-off fault outside sign-off. The supply
pins are the met5 straps, which end 10.12 um inside the west edge and the
south arm's east edge, where the chip must feed them. met5 is the top layer,
and the abstract blocked it over the whole L, so no chip wire could reach a
strap end. Extending the straps to the edge would have meant a new power
grid and a new layout, so the abstract was changed instead.

``flow/views.tcl`` now draws the met5 blockage as 197 rectangles that leave a
corridor in front of each of the 192 fed strap ends, from the edge to 1.6 um
onto the strap and 1.6 um (one met5 spacing) wider than the strap on each
side. It reads the routed nets from the DEF and stops if another net's met5
wire or via comes within 1.6 um of a corridor. Several signal wires run on
met5 near the west edge, and the nearest keeps 1.82 um from its corridor.
``scripts/check_views.py`` now requires, for every layer, that the blockages
and (on met5) the corridors do not overlap and cover exactly the L's area.

Both checks were seen to fail. The view script, with the spacing raised to
4.5 um in a scratch copy, stopped on the routed wires:

.. code-block:: text

   Error: views_bad.tcl, 258 6 met5 shapes of routed nets come within 4.5 um of a feed corridor,
     first: net413 15.3 2091.8999999999996 263.46000000000004 2093.5 near corridor 0 2095.58 14.62 2106.18

The view check failed on the previous abstract and on the new one with one
rectangle taken out, and passed on the new one:

.. code-block:: text

   FAIL lef: blockages on met5 cover 5004768.720 um2 and its feed corridors 10801.152 um2, the outline 5004768.720 um2
   FAIL lef: blockages on met5 cover 4993789.424 um2 and its feed corridors 10801.152 um2, the outline 5004768.720 um2
   check_views: 0 problems in lef

``make views`` at 8d83acf rebuilt every view in 4.6 min at three jobs. Only
the abstract changed; the timing models and the hand-off SDC came out equal
to the committed ones. The new abstract was committed at 7e68626, and ``make
signoff SIGNOFF_FLAGS=--record`` ran there in the same clone (77 min: 46 min
of sign-off, 32 min of project checks; no layout stage rebuilt):

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   SIGNOFF PASS rxeq: 31 passed; not applicable: frozen, levels, record
   scan_shift: PASS, 9 chains, 8573 flops, 553 s
   four_state: PASS, 2 s
   FAIL clock_targets
   PASS capture_order
   PASS skew_schedule
   PASS hold_buffer_share
   lef: 171 pins, 0 mismatched; 204 blockages on 8 layers, 192 feed corridors on met5
   check_views: 0 problems in gds, lef, netlist, lib, sdc

Every figure equals the first invocation's, and runs/signoff.csv did not
change.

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

A post-route fix was then studied on the same database at ss, on an
in-memory copy with placement-estimated parasitics (extraction reads 0.35 ns
later at the maximum and 0.10 ns more skew). The idea was to split each
clock buffer that drives more than 0.15 pF into two or three, each placed at
the centre of its share of the loads, with the clone's input on the
original's input net.

.. list-table::
   :header-rows: 1

   * - Variant, at estimate
     - Cells added
     - Max
     - Mean
     - Min
     - Skew
   * - run 009's tree
     - 0
     - 3.840
     - 3.299
     - 2.715
     - 1.124
   * - every overloaded buffer split, one pass
     - 44
     - 4.194
     - 3.365
     - 2.626
     - 1.568
   * - a split kept only where it lowered max and skew
     - 12
     - 3.674
     - 3.328
     - 2.947
     - 0.727
   * - the same, and delay chains on the early branches
     - 20
     - 3.693
     - 3.413
     - 3.094
     - 0.599
   * - root split in two
     - 1
     - 3.710
     - 3.108
     - 2.357
     - 1.353
   * - a buf_16 halfway along the trunk
     - 1
     - 4.057
     - 3.401
     - 2.933
     - 1.124

Splitting does not take wire out of the tree. Each clone's input wire runs
from the parent's net to its loads, so the load moves one level up: after
one pass the parent of the latest path drove 0.405 pF instead of 0.119 pF,
and clones below a lane's update clock gate nearly doubled the gate's delay
(0.389 to 0.767 ns). Kept only where it helped, splitting stopped at 3.65 to
3.71 ns, set by the lane update clocks' gated branches (their first buffer
drives 0.40 to 0.48 pF) and by the register tree together. A repeater on
the 1.3 mm trunk only adds its own delay. Skew can reach 0.6 ns at estimate,
but only with delay chains on the early branches, which raise the mean. The
maximum would need about one buffer level fewer on every late path, which
is a new tree rather than an ECO, so no fourth attempt was taken into the
flow. The study script edited no database on disk and is not part of the
flow, so it is not kept in the repository. Setup and hold, routing,
extraction and the fast corner were not checked for any variant.

Not done
--------

The clock tree did not change, so the core_clk insertion (4.189 ns at ss)
and skew (1.219 ns) still miss the specification's 3.5 ns and 0.7 ns.
DRC density was not checked by sign-off.
