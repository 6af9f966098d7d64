Run 006: clock tree rework and skew schedule
============================================

The tree of run 004 missed both clock targets at ss: 4.46 ns of insertion
against 3.5 ns, and 1.04 ns of register skew against 0.7 ns. This run looks
for the cause on the placed database of the current flow (scan stitching fix
included) and tries tree settings in ``clock_tree_synthesis`` sessions of
about four minutes each, judged on placement parasitics at ss. It then
builds the skew schedule and splits hold repair off the tree stage. Every
session ran on 4 threads (the stage tests on 8).

Cause
-----

The clock path of the worst register in run 004 shows nine buffer stages of
0.35 to 0.48 ns, and two of them do no branching:

.. code-block:: text

   0.479    0.522 ^ clock_port/X (sky130_fd_sc_hd__clkbuf_16)
   0.399    0.921 ^ clkbuf_regs_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.348    1.269 ^ clkbuf_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
   ...
   0.606    3.464 ^ clkbuf_5_5_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
   0.477    3.941 ^ clkbuf_leaf_385_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

``clkbuf_regs_0_core_clk`` is the buffer that the builder puts between the
clock and its register tree. It drives one load (9 fF) and still takes
0.39 ns, because clkbuf_16 has about 0.27 ns of intrinsic delay at ss. The
Liberty tables at ss_100C_1v60 (input slew 0.2 ns) show the plain buffers to
be faster at every load:

.. list-table::
   :header-rows: 1

   * - Cell
     - 0.05 pF
     - 0.1 pF
     - 0.2 pF
   * - clkbuf_8
     - 0.356
     - 0.449
     - 0.631
   * - clkbuf_16
     - 0.321
     - 0.376
     - 0.484
   * - buf_12
     - 0.274
     - 0.335
     - 0.457
   * - buf_16
     - 0.268
     - 0.320
     - 0.425

Experiments
-----------

Register arrivals at ss, ungated core_clk registers (5,103), placement
parasitics, ns:

.. list-table::
   :header-rows: 1

   * - Try
     - Settings
     - min
     - mean
     - max
   * - a
     - clkbuf_4/8/16, clusters of 30 within 100 um (run 004's)
     - 3.192
     - 3.816
     - 4.267
   * - b
     - as a, clusters of 80 within 200 um
     - 3.060
     - 3.740
     - 4.134
   * - c
     - as a, clusters of 150 within 250 um
     - 3.096
     - 3.718
     - 4.032
   * - d
     - as b, two clustering levels, balanced levels
     - 3.060
     - 3.732
     - 4.019
   * - e
     - buf_8/12/16, clusters of 80, the register tree's extra buffer removed
     - 2.620
     - 3.338
     - 3.542
   * - g
     - as e, buf_16 as the leaf buffer
     - 2.688
     - 3.323
     - 3.558
   * - h
     - as g, clusters of 50 within 150 um
     - 2.796
     - 3.338
     - 3.580
   * - i
     - as e, leaf pass
     - 2.960
     - 3.304
     - 3.617
   * - j
     - as e, clusters of 50 within 150 um, leaf pass
     - 3.048
     - 3.355
     - 3.570
   * - k
     - as j, 600 um between buffers
     - 3.111
     - 3.403
     - 3.652
   * - m
     - as j, balanced levels
     - 3.048
     - 3.355
     - 3.570

The plain buffers and the removed buffer took 0.6 ns off the latest
register (a to e). The remaining spread in e came from two sources that the
per-leaf figures show. Leaves with 80 registers on a buf_8 arrive at 3.45 ns
and leaves with 4 to 20 registers at 2.9 to 3.0 ns, and 112 registers hang
directly on the nets between levels, at 2.6 to 2.9 ns. The leaf pass (``LEAVES``
in ``flow/clocks.tcl``) moves such stray registers to the nearest leaf below
their net and sizes each leaf buffer (buf_4 to buf_16) towards its tree's mean
in two rounds. With clusters of 50 (j) the spread falls from 0.92 to 0.52 ns
for a latest arrival of 3.57 ns. The stage takes settings j.

What limits the tree is its depth: the port buffer, the tree's root and six
levels below it, each of 0.3 to 0.5 ns at ss. The root stays where the
builder puts it, at the registers' centre (1286, 1276) um, about 0.3 mm north
east of the L's area centroid.

Skew schedule
-------------

``flow/skew_schedule.csv`` has twelve groups: per lane the coefficient RAM
(clk1 and clk0, capture flops cap_coef), the history RAM's filter read (clk1,
cap_x) and its update read (clk0, cap_x_update). A first build hung each
macro on one group with both its clock pins, and the history groups came out
0.36 to 0.57 ns late, because a macro's clk0 and clk1 lie on opposite edges
and the group net spanned the macro. One group a port fixed that. The group
buffer then moves one level up the tree if it is more than 0.25 ns late, and
takes the next of eight buffer sizes while it is more than 0.07 ns off. The
stage's report after the fourth round (placement parasitics, ss):

.. code-block:: text

   unscheduled registers on core_clk: mean late arrival 3.372
   coef0     captures +0.012 ns, lane\[0\].mac.coef_ram.macro clk1 lag 0.401 ns (1) clk0 lag 0.422 ns (1)
   history0  captures +0.028 ns, lane\[0\].mac.hist_ram.macro clk1 lag 0.390 ns (1)
   update0   captures -0.039 ns, lane\[0\].mac.hist_ram.macro clk0 lag 0.505 ns (1)
   history1  captures -0.008 ns, lane\[1\].mac.hist_ram.macro clk1 lag 0.683 ns (1)
   update3   captures +0.113 ns, lane\[3\].mac.hist_ram.macro clk0 lag 0.465 ns (1)

That build placed the lag buffer beside the macro pin, so a weak group
buffer had to drive the long wire to it (history1, 0.68 ns). The committed
script puts the lag buffer beside the group buffer and sizes it as well; its
figures come with the next full run.

Hold repair after the tree
--------------------------

With the slow and the fast corner loaded together, hold repair after the
tree stopped after five buffers:

.. code-block:: text

   0 |       0 |       0 |            0 |    +0.0% |  -2.150 | -374.801 | cfg_leak_en_reg/D
   final |   7 |       5 |            0 |    +0.4% |  -1.022 | -13.940 | regs.bank_clock_gate.gate_cell/GATE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The misses are in the register bank, behind the axi_clk gate, which takes
the slow corner's latency up to its gate at the fast corner as well when
both are loaded. In a session with the fast corner alone
(``flow/cts_hold.tcl``) the same database read -0.197 ns, and repair met it:

.. code-block:: text

   before: fast hold -0.197, hold tns -12.912
   after: fast hold 0.044, hold tns 0.000 (scan_en and test_mode free)
   cells 669790 um2, hold cells 215 with 2152 um2 (0.32%)

Setup after the tree's repair was +0.530 ns at ss (both corners loaded).

Not checked here
----------------

- Every figure above is on placement parasitics. Routed and extracted
  figures come from the full run that follows.
- The trimming rules were tuned on this one database.
