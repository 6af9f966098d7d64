Run 013: release 1.1 from an empty build folder
===============================================

Run 013 built the flow's own core_clk tree (runs 011 and 012) through
``make signoff`` from a clean clone of main with an empty build folder, with
six fixes to the checks and to the stages after detailed routing that run
012's dev continuations, this run's dev previews and the run itself called
for, and released the result as 1.1. Every
figure is at ss unless it says otherwise.

Machine and build
-----------------

One 15-core machine. The clone's build folder was an empty folder under
/var/cache (not seeded with any earlier run's stages), and ``make signoff
SIGNOFF_FLAGS=--record`` ran at 4 threads to placement and 8 from the clock
tree on, as the Makefile sets. Dev previews of the later stages ran beside
it on copies of run 012's build C databases at 4 or 6 threads, and two CI
rehearsals of ``.ci/run`` in clean clones with an empty HOME passed (at
ca0512c in 987 s, at bb450ea in 1,083 s).

The invocation was not one run at one commit, and this is how it went:

.. list-table::
   :header-rows: 1

   * - Time (UTC, 26 December)
     - Commit in the clone
     - What make did
   * - 19:03
     - 71be6f2
     - started from the empty build folder: synthesis to detailed routing, then the repair stage
   * - 20:36
     - ca0512c (pulled into the clone)
     - during the repair stage, whose inputs are the same at both commits
       (flow/eco_repair.tcl, the stage scripts, the routed database); the
       electrical stage ran on ca0512c's script
   * - 21:27
     - 97990bd
     - make stopped by hand during the setup stage (nothing of that stage
       kept), the clone pulled to 97990bd and ``make signoff
       SIGNOFF_FLAGS=--record`` started again: every stage before the setup
       stage had unchanged keys and was not rebuilt
   * - 22:04
     - 97990bd
     - make stopped by itself: the abstract's writer refused a net routed on
       met5 0.58 um from a supply feed corridor (below)
   * - 22:12
     - 64de675
     - started again; the Makefile had changed, so the SRAM view copies were
       made again (same content) and the final stage, final timing, GDS and
       views ran; stopped by hand at 22:36 as its sign-off run began, since
       views/ still held release 1.0's timing models
   * - 22:36
     - bb450ea (views committed from this build)
     - ``make signoff SIGNOFF_FLAGS=--record`` again: nothing rebuilt,
       sign-off and the project checks, exit 0 at 23:35

So the layout stages of the release come from four commits that differ
only in the scripts of stages that had not yet run when each was pulled.
A build of the last of them from an empty folder would run the same
scripts on the same inputs: the placement, tree, global and detailed
routing of this run are bit for bit those of run 012's build C (26e833e,
same ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb``,
md5 1d8318330f9297ff876122b9d5c85d05, 6da8ee3f459d7841a011fc9b6bfb91d0,
aa09eb1b652c560435784b6bbfe0c6b9 and 06856f0e437e1395b5f929586ca0bc9c),
and the repair stage's report equals the dev preview's at 6 threads.

What changed before the run, and why
------------------------------------

Run 012's dev continuations of builds B and C showed three misses that a
release run would hit, this run's dev previews of the later stages two more,
and the release run itself one. Each fix but the last was tried on a dev
copy of those databases before the release run reached its stage; the last
was tried on a dev copy of the release run's own hold-ECO database.

- SRAM inputs in the lane channel (71be6f2, repair stage). The port-1 pins
  addr1[0] to addr1[3] and csb1 face the channel between a lane's two RAMs,
  where no rows run (the rows stop a halo short of each macro, and what
  is left of the 40 um channel is narrower than a row's minimum width,
  twice the tap distance). Their buf_4 is
  legalized to the nearest row, 92 to 113 um away, and read up to
  0.167 ns at the pin on build C's routed database at ss against the
  specification's 0.15 ns; the repair stage then strung clkbuf_1 repeaters at
  the row's end (0.45 to 0.83 ns on build B). The repair stage now sizes
  each buffer that drives an SRAM input from more than 50 um to a buf_12
  first: on build C's routed database that was 24 drivers, and every SRAM
  input then read at most 0.136 ns at ss. Trying buf_4, buf_6, buf_8,
  buf_12 and buf_16 on four of those pins gave 0.167, 0.128, 0.111, 0.094
  and 0.094 ns at the worst one.
- Hold cells beside far loads (71be6f2, hold ECO). repair_timing puts its
  delay cells beside the driver; on build B one (hold1495) drove 439 um
  across lane 1's coefficient RAM to its load, 146 fF and 2.17 ns, and
  failed sign-off's electrical check. Each new delay cell whose loads lie
  within 100 um of each other and more than 50 um from it is now moved
  beside them. Rerun on build B's setup database (dev): two cells moved,
  the longest hold-cell output net 39 um (439 um before).
- Clock delay cells in the hold-share check (71be6f2). The balance puts
  clkdlybuf4s18_2 cells at taps, and the check took them for unnamed hold
  cells and stopped. A delay cell whose input and output nets are both
  clock nets is now counted with the clock tree. On build B's final
  database the check passes (6 such cells, 111 hold cells, 0.16%), and the
  same database with one hold cell renamed still fails it ("1 delay cells
  carry no hold repair name, such as delay_cell_renamed").
- A detoured net (ca0512c, electrical stage). On the dev preview of the
  later stages (build C's routed database through 71be6f2's repair stage),
  a 270 um net from an xnor2_4 was routed over 1 mm round congestion
  (0.21 pF, 2.28 ns at ss), and repair_design, which buffers along the
  net's Steiner tree, left it in both the electrical and the setup stage;
  sign-off's electrical check failed on it (2 slew and 1 capacitance pins at
  ss in each mode). A net still over its limit after the repair on
  extracted wires now gets a buf_8 beside its driver. On the same
  database: one buffer, on that net, and the stage's count after it reads
  0 slew and 0 capacitance misses.
- An SRAM output over its load (97990bd, setup stage). The same preview's
  final database failed sign-off's electrical check on one SRAM output:
  dout0[8] of lane 1's history RAM at 28.06 fF against the view's
  27.56 fF (its capture register upsized by the repair stage, legalized
  63 um from the pin, and a diode), which the flow's own counts did not
  list. An SRAM output whose whole net is within 5% of the limit now gets a
  buf_2 beside its pin. On that database: one buffer, and the largest SRAM
  output net then reads 23.50 fF.
- A net near a feed corridor (64de675, final stage). The views stage of the
  release run stopped: net1005 (a buf_16 long-wire repeater to an SRAM pin
  buffer with 25 diodes) was routed on met5 along the west edge, 0.58 um
  below the corridor that the abstract leaves open to a supply strap end;
  it had been routed so since detailed routing (build C's routed database
  has it too). The final stage now finds such nets from the routed DEF,
  destroys their wires, routes them again with met5 obstructions over each
  corridor outside its strap, removes the obstructions and stops if a net
  is still too close or an antenna rule breaks; the corridor code moved
  from flow/views.tcl to flow/corridors.tcl, which both use. On a dev copy
  of the release run's hold-ECO database, and then in the release run: one
  net rerouted with 576 obstructions, 0 router violations, 0 antenna nets,
  and the abstract written.

The tree at each stage
----------------------

The project's clock check at each stage, on the parasitics that the stage
has (unscheduled registers, 7,726 of them):

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - Insertion at ss
     - Skew at ss
     - Insertion at ff
     - Skew at ff
     - Capture order, schedule
   * - tree stage, placement estimate (its own limits 3.0 and 0.5 ns)
     - 2.951 ns
     - 0.435 ns
     - 
     - 
     - 
   * - tree stage, its trial global route (the balance's view)
     - 3.134 ns
     - 0.350 ns
     - 
     - 
     - 
   * - global routing, global routing's estimate (clock check, tree alone)
     - 3.119 ns
     - 0.459 ns
     - 1.237 ns
     - 0.206 ns
     - met; every arrival within tolerance
   * - final database, sign-off's extraction (project check)
     - 3.288 ns
     - 0.577 ns
     - 1.227 ns
     - 0.229 ns
     - met; every row and served path passes
   * - limit
     - 3.5 ns
     - 0.7 ns
     - 3.5 ns
     - 0.7 ns
     - 

The mean arrival of the unscheduled registers is 3.064 ns at ss and
1.114 ns at ff on the final database, the worst scheduled offset +0.618 ns
(coef2) at ss and +0.275 ns (history2) at ff, and the tightest capture-order
margin +0.392 ns at ss (update1) and +0.097 ns at ff (update1).

The stage table against the measured tree
-----------------------------------------

The specification's stage table (section "Clock tree and skew schedule",
ungated path, each level at its load limit) against the path of the latest
unscheduled register at each stage, as load and delay at ss. The latest
register differs from stage to stage, and so does its path: at the tree
stage it sits behind lane 3's update gate, which takes the second level's
place; at global routing it is a register-bank flop behind the axi_clk
divider gate and the bank gate; on the final database a lone flop in the
strip above lane 0's history RAM, on the ungated path.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage table
     - Tree stage (placement)
     - Global routing
     - Final (sign-off's extraction)
   * - register
     - 
     - lane[3].mac.coef_pipe[3][13]_reg at (1439, 445) um
     - cfg_mu_blind[0]_reg at (888, 265) um
     - lane[0].mac.hist_ram.wmask0[2]_reg at (943, 2542) um
   * - root
     - buf_16, 0.27 pF, 0.46 ns
     - buf_16, 0.370 pF, 0.564 ns
     - buf_16, 0.393 pF, 0.582 ns
     - buf_16, 0.402 pF, 0.548 ns
   * - first split
     - clkbuf_16, 0.30 pF, 0.68 ns
     - buf_12, 0.146 pF, 0.541 ns
     - buf_8, 0.209 pF, 0.727 ns
     - clkbuf_16, 0.264 pF, 0.736 ns
   * - second level
     - buf_16, 0.20 pF, 0.51 ns
     - lane 3 update gate (sdlclkp_4), 0.044 pF, 0.531 ns
     - axi_clk gate (sdlclkp_4), 0.021 pF, 0.538 ns
     - buf_16, 0.182 pF, 0.488 ns
   * - third level
     - buf_16, 0.12 pF, 0.38 ns
     - clkbuf_16, 0.075 pF, 0.379 ns
     - clkbuf_16, 0.049 pF, 0.305 ns
     - buf_16, 0.084 pF, 0.352 ns
   * - tap
     - buf_12, 0.12 pF, 0.36 ns
     - clkdlybuf4s18_2 (balance), 0.030 pF, 0.522 ns
     - bank gate (sdlclkp_4), 0.043 pF, 0.465 ns
     - buf_8, 0.184 pF, 0.510 ns
   * - leaf
     - clkbuf_16, 0.08 pF, 0.37 ns
     - clkbuf_16, 0.014 pF, 0.303 ns
     - clkbuf_16, 0.069 pF, 0.370 ns
     - clkbuf_16, 0.004 pF, 0.380 ns
   * - arrival
     - 2.77 ns
     - 2.951 ns
     - 3.119 ns
     - 3.288 ns

Every path has the table's six stages. The root's trunk carries 19
first-split buffers, and from global routing on an antenna diode too
(ANTENNA_1501, from global routing's antenna repair), and reads 0.370 pF at placement, under the
0.40 pF that the tree stage holds it to, but 0.393 pF on global routing's
estimate and 0.402 pF on sign-off's extraction, 2 fF over that figure,
where the table has 0.27 pF. On the final database the latest
register's tap stands below lane 0's history RAM and its net crosses the
macro to a single flop, 0.184 pF against the 0.12 pF that the table gives a
tap; the balance had slowed that tap to a buf_8. That tap is the one run
012's build B found latest after routing, and it keeps the latest arrival
0.21 ns inside the 3.5 ns target. The arrivals include the wires' own
delay, which the table leaves out.

Sign-off and the project checks
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at bb450ea (views committed from this
run's build, nothing rebuilt), in the run's clone:

.. code-block:: text

   SIGNOFF PASS rxeq: 30 passed; not applicable: lock, frozen, levels, record
   figures: bench_cycles_per_symbol=72 synth_cells=88912 die_area_um2=6.673e+06
     core_area_um2=6.565e+06 cell_area_um2=7.1247e+05 wire_length_um=3.8187e+06
     power_mw=140.19 period_ns=13.333 setup_slack_ns=0.60561 hold_slack_ns=0.051632
     timed_endpoints=35703 exceptions=16 excepted_endpoints=168 max_delays_ns=99.999
   setup/func/ss_100C_1v60   0.60561 ns, scan_in[2] to lane[3].mac.update_multiply.k1[10]_reg/SCD
   hold/func/ss_100C_1v60    0.21004 ns, lane[3].mac.hist_csb0_reg/Q to lane[3].mac.hist_ram.macro/csb0
   hold/func/ff_n40C_1v95    0.051632 ns, lane[3].mac.filter_multiply.k2_high[4]_reg/Q to ..k2_mid[10]_reg/SCD
   output_hold/func/ff       0.26771 ns, s_axi_bvalid_reg/Q to s_axi_bvalid
   setup/shift/ss            8.9458 ns; hold/shift/ff 0.051632 ns
   clocks slew/func/tt       102.64 ps (at most 150), 0 of 8573 pins over
   ir drop/VPWR              0.449 % (at most 3), 8.08 mV
   drc                       0 violations, 236 KLayout rules (density not checked)
   rtl                       register match passes; not a full proof: 1073 of 25308
                             compare points rest on 20000 random cycles

The lock check was not applicable in that clone, which has no locked copy
of the limits beside it; CI's run of the same check compares it. The record
check wrote its 14 figures to runs/signoff.csv (committed as d4912c0) and
compared none. Sign-off took 39 min (22:36 to 23:15); its DRC group
finished last, 2,194 s in.

The project checks after it, in the same invocation (``make signoff`` exit 0,
58.7 min for the invocation):

.. code-block:: text

   check_floorplan: pass (utilization over the L 45.03% at floorplan, 45.41% at placement;
        9 chains, scan groups, pins, notch, macros; run in the first invocation, inputs unchanged)
   scan_shift: PASS, 9 chains, 8573 flops, 480 s
   four_state: PASS, 2 s
   clock_targets slow: PASS insertion 3.288 ns (max 3.5), skew 0.577 ns (max 0.7) over 7726
        unscheduled registers (mean 3.064 ns), worst offset +0.618 ns in coef2 (max +-2.0)
   clock_targets fast: PASS insertion 1.227 ns (max 3.5), skew 0.229 ns (max 0.7) over 7726
        unscheduled registers (mean 1.114 ns), worst offset +0.275 ns in history2 (max +-2.0)
   capture_order: PASS (late capture + hold + 0.050 ns <= early macro clock)
   skew_schedule: PASS (12 groups, tolerance 0.350 ns at slow and 0.127 ns at fast,
        served paths' setup and hold slack at both corners)
   hold_buffer_share: 80 hold cells with 800.8 um2 of 712465.8 um2, 0.11% (under 8.0%);
        6 delay cells between two clock nets counted as clock tree cells
   sram_input_transition: 0 of 1212 pin figures over 0.150 ns; worst 0.1259 ns at ss at
        lane[1].mac.hist_ram.macro/addr1[2] (buf_12 at 106.4 um), 0.0768 tt, 0.0562 ff
   check_views: 0 problems in gds, lef, netlist, lib, sdc

The schedule and hold-share tables (views/rxeq_skew_schedule.rst,
views/rxeq_hold_share.rst) are these checks' output, committed from the
build folder.

The release run
---------------

``signoff run signoff/rxeq.toml --release`` at d4912c0, which differs from
bb450ea only in the emptied pending list (cd165eb) and runs/signoff.csv as
renewed above, in a clean clone whose build folder is this run's (nothing
built, its own output folder), beside the project checks of the invocation
above:

.. code-block:: text

   SIGNOFF PASS rxeq: 31 passed; not applicable: lock, frozen, levels
   record       16 of 16 items passed
   signoff release 2057.89 s

Release 1.1 is d4912c0.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 009's database, sign-off in run 010)
     - Release 1.1 (run 013)
   * - core_clk insertion, skew at ss (unscheduled registers)
     - 4.189 ns, 1.219 ns (missed)
     - 3.288 ns, 0.577 ns
   * - core_clk insertion, skew at ff
     - 1.543 ns, 0.446 ns
     - 1.227 ns, 0.229 ns
   * - setup func at ss
     - +0.079 ns (scan_in[2] to the head of scan chain 2)
     - +0.606 ns (scan_in[2] to lane[3].mac.update_multiply.k1[10]_reg)
   * - hold at ss, at ff (sign-off's worst, removal included)
     - +0.169 ns, +0.038 ns
     - +0.168 ns, +0.052 ns
   * - clock-pin slew at tt
     - 134.2 ps
     - 102.6 ps
   * - power at the workload, of it the clock
     - 148.1 mW, 35.6 mW
     - 140.2 mW, 28.2 mW
   * - cell area
     - 731,685 um2
     - 712,470 um2
   * - static IR drop, worse rail
     - 0.46% (8.3 mV)
     - 0.45% (8.1 mV)
   * - hold-buffer share
     - 0.36% (261 cells)
     - 0.11% (80 cells, 800.8 um2 of 712,465.8 um2); the balance's 6 clock delay cells count with the tree
   * - SRAM inputs over 0.15 ns
     - 15 address pins at ss, up to 0.194 ns (check written after the release)
     - 0 of 1,212 pin figures over; worst 0.126 ns at ss (lane[1] history RAM addr1[2], its buf_12 106 um away), 0.077 ns at tt, 0.056 ns at ff
   * - pending rows
     - clock_targets
     - none

Layout
------

.. image:: 013_final.png
   :width: 640
   :alt: Run 013's final layout, supply nets hidden

The final database drawn by flow/layout_image.tcl (``make images``), with the
supply nets hidden: the eight RAMs in the west arm's north end and the south
arm's east end, logic in the corner quarter, the notch free.

What was not done
-----------------

- No ``make signoff`` ran at one commit from an empty build folder to its
  end: the invocation was stopped and taken on three times as fixes for its
  later stages landed (section "Machine and build"), and sign-off ran in a
  fourth invocation after the views were committed. The release's
  repeatability rests on the stage keys and on this run's placement, tree
  and routing equalling run 012's build C, not on a second full run.
- The fixes were each seen on one database: the SRAM output margin (5%) is
  set from one net 1.8% over the limit on sign-off's extraction that the
  flow's count passed; the corridor reroute ran on one net.
- The axi_clk_out latency in the integration notes was not measured again.
- DRC density was not checked, as in every earlier run, and the SRAMs are
  black boxes to DRC and LVS.
