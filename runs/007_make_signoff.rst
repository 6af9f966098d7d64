Run 007: make signoff from a clean checkout
===========================================

This run is the first full pass: ``make signoff`` in a fresh clone, every
stage from synthesis to GDS, then ``signoff run signoff/rxeq.toml`` in full
(both modes, all corners) and the project checks. The flow ran on 4 threads
to placement and on 8 from the clock tree on; the machine has 15 cores.

The first invocation (commit 8a2b98f) stopped after placement, 9.3 minutes
in, at the clock tree's key:

.. code-block:: text

   sha256sum: build/rxeq/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib: No such file or directory
   make: *** [Makefile:123: build/rxeq/keys/cts] Error 1

The key hashed the fast SRAM view, but nothing built that view before it.
Two commits of the clock scripts (4298f3c, 204fb36) had been pulled into the
clone while it ran, before the tree stage. Commit b8bbb71 orders the view
ahead of the keys that read it, and a second ``make signoff`` at b8bbb71
went on in the same clone. The stages already built were kept, since their
inputs had not changed, so every stage ran once, from committed files.

.. image:: 007_final.png
   :width: 600

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - synthesis
     - 112 s
     - 89,549 instances after placement repair
   * - floorplan, global placement, placement
     - 28 + 154 + 193 s
     - 44.95% over the L
   * - clock tree, hold repair (fast corner alone)
     - 429 + 84 s
     - 153 hold cells; setup +0.536 ns at ss (placement parasitics)
   * - global route with repair and antennas
     - 382 s
     - no overflow; 23.94% of resources; 16 antenna nets left
   * - detailed route, three antenna rounds
     - 3,955 s
     - 0 violations; antenna nets 198, 35, 9, 5
   * - hold ECO
     - 514 s
     - -0.022 ns before; 48 cells, 96 nets rerouted; 6 antenna nets
   * - final database, extraction, GDS
     - 223 + 19 s
     - 201 hold cells, 2,007 um2, 0.29% of standard cells

Sign-off
--------

The run's last line:

.. code-block:: text

   SIGNOFF FAIL rxeq (not signed off): 8 passed; failed: gatesim, equiv, structure, crossings, placement,
   macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions;
   open: rtl, antenna, clocks, electrical, record; not applicable: frozen, rebuilt, levels

Every check under "failed" failed only on its stale pending row ("nothing
fails under the pending row ...: remove the row"), since ``signoff/pending``
still described the run 005 database.

Apart from those rows, lock, design, bench, size, coverage, structure,
crossings, equiv, mutants, placement, grid, gatesim, parasitics, slack,
macros, corners, constrained, exceptions, sdc, power, routing, ir, drc, lvs,
goals and faults passed. The stale rows are now removed. A second
``signoff run --record`` on the same database and build, with the renewed
pending list, took 64 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN rxeq (not signed off): 26 passed; open: rtl, antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, record

Its 14 main figures are in ``runs/signoff.csv``. The real misses:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
     fail nets: 6 nets break an antenna rule: lane[1].mac.update_multiply.x_re_q[2] on met1 at hold1521/A
     (ratio 443.64, at most 400.00), net442 on met4 at lane[0].mac.hist_ram.macro/addr0[5] (ratio 36013.07,
     at most 17414.36), net443 on met4 at lane[0].mac.hist_ram.macro/addr0[4] (ratio 28614.67, at most 17588.24) and 3 more
   OPEN  electrical   12 of 19 items passed
     fail slew/func/ss_100C_1v60: 800 pins over; worst lane[1].mac.hist_ram.macro/addr1[0] 2.219 ns (at most 1.5)
     fail capacitance/func/ss_100C_1v60: 88 pins over; worst _149158_/Y 412.8 fF (at most 334.2)
     fail capacitance/func/tt_025C_1v80: 1 pins over; worst lane[3].mac.hist_ram.macro/dout0[11] 30.28 fF (at most 27.56)
     fail port_buffers: 94 ports meet logic with no buffer or pad between: afe_i[0], afe_i[10], ...
   OPEN  clocks       17 of 19 items passed
     fail slew/func/tt_025C_1v80: 856.51 ps (at most 150), lane[0].mac.cap_x_update[21]_reg/CLK; 7594 of 8259 pins over
   OPEN  rtl          5 of 6 items passed
     fail registers: 1974 of 8253 registers' next states differ from the RTL
     note: 482 registers of the RTL have no partner: afe_fifo.write_gray[4], lane[3].mac.row_pair[1][0], ...

The shift mode repeats the same slew and capacitance items.

The kit's KLayout deck found no violation in the GDS (its density rules were
not run), and LVS matched every pin and port, with the SRAMs as black boxes.
The record check had no row in ``runs/signoff.csv`` to compare with.

Other figures of the run: 128.7 mW at the workload (48.0 mW in the SRAMs,
16.7 mW clock), IR drop 0.39% (7.0 mV) with the 96 feed points a rail, 481
crossings matched to their schemes, coverage 100% of lines and 99.57% of
branches, mutants 96.7% and 100% in control, 0 router violations and
3.66 m of wire (3,661,325 um).

Timing, from sign-off's own reports (extracted parasitics, one corner a
session, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - func setup, ss
     - +0.316 ns
     - lane[1].mac.row_pair[0][3]_reg to lane[1].mac.update_multiply.c_diff[11]_reg
   * - func hold, ff
     - +0.026 ns
     - s_axi_awaddr[3] to cfg_init_reg
   * - func hold, ss
     - +0.022 ns
     - lane[0].mac.hist_csb0_reg to lane[0].mac.hist_ram.macro (csb0)
   * - func recovery, ss
     - +6.746 ns
     - core reset synchronizer to lane[0].mac.coef_ram.wmask0[3]_reg
   * - func setup, tt and ff
     - +1.524 ns, +2.004 ns
     -
   * - shift setup, ss
     - +9.050 ns
     - 40 ns shift period
   * - shift hold, ff
     - +0.038 ns
     - lane[3].mac.coef_addr1[2]_reg to lane[3].mac.coef_ram.macro

Diagnosis of the misses
-----------------------

- Slew and capacitance at ss. Repair after global routing saw the global
  routes' parasitics, and nothing repaired on the extracted ones. The worst
  pins are SRAM address inputs at the end of long met4 wires and a few
  high-fanout nets. A repair_design round on the routed database with
  sign-off's parasitics is the next step.
- Port buffers. The flow never puts a buffer at the ports, so 94 inputs and
  outputs meet logic directly. buffer_ports belongs in the placement stage.
- Clock-pin slew at typical. The tree's leaves carry up to 50 registers, and
  the schedule's trimming sizes some group and lag buffers down to clkbuf_2
  and clkbuf_4. The 150 ps limit needs smaller clusters and strong leaf
  drivers, which costs insertion delay, so the tree has to be designed for
  both limits together.
- Antennas. Three repair rounds in detailed routing took the nets from 198
  to 5, and the hold ECO's reroute left 6. Two are SRAM address pins on met4,
  where one diode a pin is not enough.
- RTL match. Flat synthesis merges equal registers across the lanes (the
  per-row MU, pair and leakage settings). The final netlist is proved equal to
  the synthesized one (equiv) and the bench passes on both netlists
  (gatesim), but the register match against the RTL finds 482 RTL registers
  without a partner, and their next states then differ.

Project checks
--------------

The project checks ran after sign-off, on the final database and on
sign-off's extracted parasitics:

.. code-block:: text

   check_floorplan: pass (utilization over the L 44.95% at floorplan, 45.29% placed)
   scan_shift: PASS, 9 chains, 8259 flops, 721 s
   four_state: PASS, 4 s
   clock_targets slow: FAIL insertion 4.002 ns (max 3.5), skew 0.749 ns (max 0.7) over 7412 unscheduled
     registers (mean 3.660 ns), worst offset +0.818 ns in update0 (max +-2.0)
   clock_targets fast: PASS insertion 1.503 ns (max 3.5), skew 0.284 ns (max 0.7) over 7412 unscheduled
     registers (mean 1.377 ns), worst offset +0.219 ns in coef1 (max +-2.0)
   capture_order: PASS (late capture + hold + 0.050 ns <= early macro clock, common path pessimism removed)
   skew_schedule: FAIL (12 groups, every capture pattern matched, tolerance 0.15 ns at slow, 0.1 ns at fast
     with intended offsets scaled by 0.376)
   hold_buffer_share: 201 hold cells with 2006.9 um2 of 686095.5 um2, 0.29% (under 8.0%)

The tightest capture order margin is +0.018 ns at ff (update0,
``lane[0].mac.cap_x_update[6]_reg`` against the history RAM's clk0); at ss
every margin is +0.275 ns or more. The skew schedule table is
``007_skew_schedule.rst``. Seven of its 28 rows miss the tolerance, all late
at ss: four macro pins whose lag came to 0.60 to 0.82 ns against 0.40 ns, and
three capture groups at +0.16 to +0.30 ns against 0. Every served path has
positive slack (setup at least 3.57 ns, hold at least 0.022 ns).

Insertion at ss missed 3.5 ns for the second time: 4.46 ns with the stock
clkbuf tree (run 004), 4.00 ns with the plain-buffer tree and its leaf pass
(mean 3.66 ns). Placement parasitics had put the latest ungated register at
3.57 ns (run 006), so routing and extraction added about 0.4 ns. What limits
it is the depth: the port buffer, the root and six levels at 0.3 to 0.5 ns
each at ss. Skew at ss is 0.749 ns against 0.7 ns; both pass at ff.

``make signoff`` took 556.8 s in the first invocation and 9,802.9 s in the
second, 2 h 53 min in all, of which about 50 minutes were the sign-off run
(its DRC alone 27 minutes) and 20 minutes the project checks.

Unchecked
---------

- The hand-off views (abstract LEF, timing models) were not part of this
  run, since ``make views`` was added after it. ``flow/views.tcl`` was run on
  this run's final database afterwards: the SPEF loaded without a warning,
  and the LEF (32 kB) and the ss, ff and tt models (115 kB each) were
  written. Nothing compares them with the layout yet.
