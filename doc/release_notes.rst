Release notes
=============

Sichuanite-RXEQ is built at three levels, each released as one commit of
main. The base, ``rxeq``, is release 1.1 and is what make builds without
``LEVEL``. The ECO level, release 1.2, gives the AXI error responses as a
functional ECO on the base's routed database. The 80 MHz speed grade,
``rxeq_80``, is release 1.3. Release 1.0 was the base with the stock
builder's clock tree. The newest release comes first, and every figure
names the run that measured it.

After release 1.3: the AFE reset's init (not released)
------------------------------------------------------

Main now starts init once per AFE reset, on the first core_clk edge at which
the core side sees afe_rst_n low, at the ECO level and in the 80 MHz grade
(specification, section "Functional ECO: AFE reset init"). No release
carries the change yet. Releases 1.1 to 1.3 start init again on every
core_clk edge for as long as the core side sees afe_rst_n low: there init
ends 256 cycles after the release, STATUS.INIT_BUSY reads 1 throughout the
reset, and a COEF read, with every read behind it, waits until init ends,
however long the AFE is held in reset. Run records "Run 020: the AFE
reset's init on the ECO level", "Run 021: the AFE reset's init on the
80 MHz grade" and "Run 022: the grade's AFE reset ECO with its setup
repaired" give the builds. Both levels are signed off with the change: the
ECO level in run 020 (SIGNOFF PASS, 31 checks, final database c9cfae95,
which run 022 rebuilt bit for bit with the stage's setup repair and signed
off again: SIGNOFF PASS, 32 checks, record 16 of 16), the grade
in run 022 (SIGNOFF PASS, 32 checks, final database 91eff94e: setup
+0.155 ns at ss, hold +0.033 ns at ff, 147.1 mW, cell area 710,534 um2),
each with every project check passing. Run 021's grade database missed
setup by 0.242 ns at ss, from the new register's load, and run 022 sized
the register and its gate up in the ECO's placement step.

Release 1.3: the 80 MHz grade
-----------------------------

Release 1.3 is commit 0c24cad, signed off in run 017. The grade is release
1.2's function, pin for pin, closed at core_clk 12.5 ns as a level of its
own (``grade/``, ``make LEVEL=rxeq_80``, ``signoff/rxeq_80.toml``), with
the base's outline, macros, pins and grid (specification, section "Speed
grade: 80 MHz"). Its hand-off views are in ``views/rxeq_80`` at its commit, and the
integration notes give them in section "Release 1.3: the 80 MHz grade".

Release run
~~~~~~~~~~~

Run 017 cloned main at 0c24cad beside the project's lock folder, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` once,
without a stop, in the Makefile's three lanes. It ran from 16:44 to 21:10
UTC on 27 December (4 hours 26 minutes). It built the base, whose
databases from synthesis to the final one equal release 1.2's (and so
release 1.1's) bit for bit, the ECO level, whose databases equal run
015's, and the 80 MHz grade, whose databases equal run 016's.

.. list-table::
   :header-rows: 1

   * - Level
     - Final database (md5)
     - Equal to
   * - base
     - 53e8115b
     - release 1.1's
   * - ECO level
     - cdf0eb23
     - run 015's
   * - 80 MHz grade
     - 9966a1e4
     - run 016's

Sign-off gave SIGNOFF PASS on ``signoff/rxeq.toml``,
``signoff/rxeq_eco.toml`` and ``signoff/rxeq_80.toml`` (31 checks each,
lock included), and every project check of the three levels passed. The
three renewals of runs/signoff.csv left it as committed, so the release is
the run's own commit. ``signoff run --release`` then passed at 0c24cad on
all three levels.

.. list-table::
   :header-rows: 1

   * - ``signoff run --release``, run 017
     - Checks
     - Included
     - Time
   * - base
     - 32
     - record and faults
     - 35 min
   * - 80 MHz grade
     - 32
     - record and faults
     - 34 min
   * - ECO level
     - 32
     - record and frozen
     - 36 min

The base's first release run, started beside two of make's sign-off runs,
was killed for memory in its routing check and passed when run again (run
record "Run 017: release 1.3 from an empty build folder", section "What
failed or went unchecked").

Closed in run 017
~~~~~~~~~~~~~~~~~

Run 017 is release 1.3's run (run record "Run 017: release 1.3 from an
empty build folder"). Its three sign-off runs overlapped for 3 minutes.
The thread pool does not count memory, and a base release run started by
hand beside two of them ran the machine out of memory. make signoff now
starts at most two sign-off runs at once (``SIGNOFF_SLOTS``, 8f27841, after
the release commit, tried on stand-in commands only). The kit's density
deck, run by hand on the grade's GDS, found no violation (smallest clear
area 0.788 on met1).

The grade's databases in run 017 equal those of run 016, its first build
(run record "Run 016: the 80 MHz speed grade's first build"), which gives
the path classes, the tree stage's two tries and the repair stages.

Measured
~~~~~~~~

Figures are from run 017 at 0c24cad. ``signoff run signoff/rxeq_80.toml
--record`` in make signoff gave SIGNOFF PASS (31 checks, lock included),
and every project check of ``LEVEL=rxeq_80`` passed (run record "Run 017:
release 1.3 from an empty build folder"). Every target of release 1.1's
table is judged there again at 12.5 ns.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Function, pin for pin
     - release 1.2's
     - the bench's 12 runs at 12.5 ns (16 of 16 items), the synthesized
       and final netlists (24 of 24); release 1.2's RTL and the grade's
       equal at every port in every cycle of the 12 runs
     - run 017, sign-off, compare-rtl
   * - Planted faults on the grade's sources
     - each fails the bench
     - late error and coefficient reference, 2 of 2
     - run 017, sign-off
   * - Abstract pins against release 1.1's
     - same names, layers and positions
     - 171 pins, 297 rectangles, no difference
     - run 017, compare-pins
   * - Setup at ss, tt and ff, 5% OCV, 0.4 ns uncertainty
     - slack >= 0
     - +0.248 ns func at ss (cmd_coef_addr[1] to sequencer.hold_pos[0];
       +1.268 tt, +1.570 ff); outputs +0.305 ns (scan_out[1]); shift
       +8.254 ns at 40 ns
     - run 017, sign-off
   * - Hold at ss, tt and ff
     - slack >= 0
     - +0.090 ns ss, +0.043 ns tt, +0.033 ns ff; outputs +0.231 ns at ff
     - run 017, sign-off
   * - Port budgets at 12.5 ns
     - slack >= 0
     - decisions +4.151 ns, AXI +4.722 ns, scan +0.305 ns, AFE +10.814 ns
       at ss
     - run 017, path classes on sign-off's parasitics
   * - core_clk insertion and skew at unscheduled flops
     - 3.5 ns and 0.7 ns at ss and ff
     - 3.132 and 0.602 ns at ss, 1.157 and 0.233 ns at ff, over 7,729
       registers
     - run 017, clock check
   * - Scheduled offsets, schedule table, capture order
     - within 2.0 ns; every row; met
     - worst +0.524 ns at ss (coef1), every row within tolerance, capture
       order met
     - run 017, clock check
   * - Trunk and taps at the tree stage's trial route
     - 0.36 pF; no tap across a macro
     - 336.5 fF; none
     - run 017, tree stage
   * - Clock-pin slew at typical
     - 150 ps
     - 98.6 ps, 0 of 8,576 pins over
     - run 017, sign-off
   * - Hold-buffer area
     - under 8%
     - 0.12% (100 cells, 875.8 um2)
     - run 017, hold-share check
   * - Starting utilization over the L
     - 45% (the base's outline)
     - 45.02% at floorplan, 45.41% after placement; outline 6,673,025 um2
     - run 017, floorplan check
   * - SRAM input transitions
     - 0.15 ns at ss, tt and ff
     - 0 over; worst 0.124 ns at ss (lane[0] history RAM din0[1])
     - run 017, SRAM transition check
   * - Slew, capacitance, antennas, DRC, LVS
     - none over, clean
     - 0 over at every corner, 0 antenna nets, DRC 0 (density not in
       sign-off), LVS clean
     - run 017, sign-off
   * - Static IR drop
     - 3% per rail
     - 0.47% on the worse rail
     - run 017, sign-off
   * - Register match against the RTL
     - match
     - passes (7 of 7); 7,201 of 8,270 registers' next states proved,
       1,069 of 25,317 points on 64 random runs of 20,000 cycles
     - run 017, sign-off
   * - Mutants, coverage
     - 85% of 30, 70% of 20; 90%
     - 28 of 30, 19 of 20 (release 1.2's three survivors); 100% of lines,
       99.57% of branches
     - run 017, sign-off
   * - Scan shift, four-state, views
     - every chain; pass; no problem
     - 9 chains, 8,576 flops; pass; 0 problems
     - run 017, project checks
   * - Power at the workload
     - (reported)
     - 147.1 mW at tt, SRAMs at 6.4 mW each
     - run 017, sign-off
   * - Cell area
     - (reported)
     - 710,483 um2 (release 1.2: 712,731 um2)
     - run 017, sign-off

Release 1.2: the AXI response ECO
---------------------------------

Release 1.2 is commit 88083f9, signed off in run 015. It changes the AXI
responses to SLVERR and DECERR where release 1.1 answered OKAY, as a
functional ECO on release 1.1's routed database (``eco/``, ``make
LEVEL=eco``, ``signoff/rxeq_eco.toml``). Its hand-off views are in
``views/eco`` at its commit, and the integration notes give them.

Release run
~~~~~~~~~~~

Run 015 cloned main at 88083f9 beside the project's lock folder, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` once,
without a stop, from 05:33 to 10:05 UTC on 27 December (4.5 hours). It
rebuilt the base, whose databases from placement to the final one equal
run 013's (release 1.1) bit for bit, and the ECO level, whose databases
equal run 014's. Sign-off gave SIGNOFF PASS on ``signoff/rxeq.toml`` (31
checks, lock and faults included) and on ``signoff/rxeq_eco.toml`` (31
checks, lock and frozen included), and every project check of both levels
passed. Both renewals of runs/signoff.csv left it as committed, so the
release is the run's own commit. ``signoff run --release`` then passed at
88083f9 on both levels: the base with 32 checks (record included, 38 min)
and the ECO level with 32 checks (record and frozen included, 39 min).

Closed in run 015
~~~~~~~~~~~~~~~~~

Run 015 is release 1.2's run (run record "Run 015: release 1.2 from an
empty build folder"). The base's final database equals release 1.1's (md5
53e8115b), and the ECO level's equals run 014's (md5 cdf0eb23).

The run showed that the Makefile's phony target ``eco`` named both the
base's hold ECO stage and the ECO level, so ``all`` built the ECO level
alone before the base's views (about 20 minutes lost, nothing left out).
The hold ECO stage's target is now ``hold_eco`` (59f4a12, after the release
commit).

The kit's DRC density deck, which sign-off does not run, was run by hand on
both GDS files and found no violation (run record, section "DRC density by
hand").

Closed in run 014
~~~~~~~~~~~~~~~~~

Run 014 gave the AXI error responses as a functional ECO whose level signs
off with every project check passing at that level (run record "Run 014:
the AXI response ECO on release 1.1"). Those checks are scan shift on the
ECO's own chain report, four-state, clock targets with capture order and
the schedule, hold-buffer share, SRAM input transitions and views.

On the way, sign-off found the first ECO layout's 41 decode nets unrouted,
because incremental global routing gave no guides to nets made in an
earlier session, and then one decode cell over its capacitance. The route
step now makes such nets again inside its window and stops on a changed
net without wires, and the placement step repairs the new cells and nets
alone.

Measured
~~~~~~~~

Figures are from run 015's ECO level on the base's final database, judged
by the same make signoff at 88083f9 (``signoff run signoff/rxeq_eco.toml``:
SIGNOFF PASS, 31 checks, lock included) and by the project's checks with
``LEVEL=eco`` (run record "Run 015: release 1.2 from an empty build
folder"). The ECO level's databases equal run 014's, where it was first
built (run record "Run 014: the AXI response ECO on release 1.1"). Every
target of release 1.1's table is judged there again.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Responses as the interface specification gives them
     - every row of its table, on the RTL and both netlists
     - the bench's 12 runs pass on the RTL (16 of 16 items) and on the
       synthesized and final netlists (24 of 24), including
       test=responses; the release 1.1 slave failed that bench in run 014
       (1,799 errors in test=responses)
     - run 015, sign-off
   * - Equivalence of the ECO netlist with the patched synthesis
     - proved, before layout and at the end
     - 6 of 6 items on the first ECO netlist (54 s) and on the final one;
       no point undecided
     - run 015, sign-off
   * - Frozen design (ports, placement, pins, pin order, outline)
     - unchanged but the four tie cells
     - 6 of 6 items pass
     - run 015, sign-off
   * - Cells added, removed, moved, resized
     - 44, 4, 0, 0
     - 44, 4, 0, 0
     - run 015, sign-off
   * - Nets rerouted
     - 75 that the patch changes, with the router's moves of neighbours
     - 100 (25 neighbours)
     - run 015, sign-off
   * - Mutants of the ECO's draw (the top, with the slave)
     - 85% of 30, 70% of 20 in control
     - 28 of 30, 19 of 20; all 7 mutants in the new logic caught
     - run 015, sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.6% of branches
     - run 015, sign-off
   * - Setup, every corner, both modes
     - slack >= 0
     - +0.606 ns func at ss, as release 1.1 (the same path)
     - run 015, sign-off
   * - Hold, every corner, both modes
     - slack >= 0
     - +0.052 ns at ff
     - run 015, sign-off
   * - core_clk insertion and skew at unscheduled flops
     - 3.5 ns and 0.7 ns at ss and ff
     - 3.288 and 0.577 ns at ss, 1.227 and 0.229 ns at ff, over 7,729
       registers (three more than release 1.1)
     - run 015, clock check
   * - Scheduled offsets, schedule table, capture order
     - as for release 1.1
     - within 2.0 ns (worst +0.618 ns at ss), every row within tolerance,
       capture order met (tightest +0.097 ns at ff)
     - run 015, clock check
   * - Hold-buffer area
     - under 8%
     - 0.11% (80 cells, none added)
     - run 015, hold-share check
   * - SRAM input transitions
     - 0.15 ns
     - 0 of 1,212 over
     - run 015, SRAM transition check
   * - Slew, capacitance, antennas, DRC, LVS, IR drop
     - none over, clean, 3%
     - 0 over at every corner (after the repair of the read decode), 0
       antenna nets, DRC 0 (density not in sign-off; the kit's density
       deck, run by hand, found none), LVS clean, IR within the limit
     - run 015, sign-off
   * - Scan shift
     - every chain
     - 9 chains, 8,576 flops (chain 0 now 1,009 long), against the ECO's
       own chain report
     - run 015, scan shift check
   * - Four-state
     - no control output unknown after reset
     - pass on the patched RTL with the patched four-state bench
     - run 015, four-state check
   * - Views against the layout
     - no problem
     - 0 problems (GDS, LEF, netlists, SPEF, Liberty within 1 ps, SDC)
     - run 015, views check

Release 1.1: the flow's own clock tree
--------------------------------------

Release 1.1 is commit d4912c0, the base. It is kept, and what make builds
without ``LEVEL=eco`` at 88083f9 is release 1.1's database (run 015). Its
tree is the flow's own, planned stage by stage (specification, section
"Clock tree and skew schedule"). It gives 3.288 ns and 0.577 ns of core_clk
insertion and skew at ss, and 1.227 ns and 0.229 ns at ff, against 3.5 ns
and 0.7 ns. It replaces the stock builder's tree of release 1.0, which
missed at ss (4.189 ns and 1.219 ns). The hand-off views in ``views/``, the
schedule and hold-share tables and the integration notes' clock figures
come from run 013's final database.

Release run
~~~~~~~~~~~

Run 013 built release 1.1 from a clean clone of main with an empty build
folder, in one ``make signoff SIGNOFF_FLAGS=--record`` that was stopped and
taken on three times in the same clone as fixes for its later stages
landed:

- It started at 71be6f2 (synthesis to detailed routing and the repair
  stage).
- It took the electrical stage from ca0512c.
- It was stopped during the setup stage and started again at 97990bd
  (setup stage and hold ECO).
- It was stopped again when the abstract's writer refused a net near a feed
  corridor, and started again at 64de675 (final stage, GDS and views).
- It was stopped once the views were built, since ``views/`` still held
  release 1.0's timing models.

The views were then committed (bb450ea), and ``make signoff
SIGNOFF_FLAGS=--record`` at bb450ea in that clone rebuilt nothing and gave
SIGNOFF PASS with 30 checks and every project check passing (58.7 min).
Those checks were the floorplan and scan checks, scan shift through all 9
chains and 8,573 flops, four-state, clock targets with capture order and
the skew schedule, hold-buffer share, SRAM input transitions, and the views
against the layout.

Each stage ran once, on the scripts of the commit named for it, and each
pull changed only the scripts of stages that had not yet run. The
placement, tree and routed databases are bit for bit those of run 012's
build C at 26e833e. No make signoff has run uninterrupted at d4912c0 itself
from an empty build folder. Run 015's build at 88083f9 repeats run 013's
databases bit for bit. Between the two commits the base's stage scripts
changed only in the final summary and its per-corner sessions
(flow/finish.tcl, flow/corner_timing.tcl), besides the Makefile and the ECO
level's new files.

``signoff run signoff/rxeq.toml --release`` passed its release bars at
d4912c0 (SIGNOFF PASS, 31 checks passed, record included; lock, frozen and
levels not applicable; 34.3 min, run 013). That commit differs from bb450ea
only in the emptied pending list and runs/signoff.csv as renewed by that
run.

Closed in run 013
~~~~~~~~~~~~~~~~~

Run 013 closed the core_clk insertion and skew, the last target that
release 1.0 missed, with the flow's own tree (runs 011 to 013; run record
"Run 013: release 1.1 from an empty build folder"). Four misses seen after
detailed routing, on run 012's dev continuations and on this run's dev
previews of its later stages, were mended in the flow before the release
run reached them:

- SRAM read-address pins in the channel between a lane's RAMs, whose buffer
  stands at the nearest row about 100 um away. Their driver is now sized to
  buf_12 in the repair stage.
- A hold cell that drove 146 fF across a macro. The hold ECO now moves its
  delay cells beside far loads.
- A net that routing had detoured over 1 mm. The electrical stage now puts
  a buf_8 beside the driver of a net that its repair leaves over a limit.
- An SRAM output 0.5 fF over its load. The setup stage now buffers an SRAM
  output within 5% of the view's limit.

The release run also met a net routed on met5 0.58 um from a supply feed
corridor, which the abstract's writer refused. The final stage now routes
such nets again with the corridors blocked. The hold-share check now counts
the balance's clock delay cells with the clock tree.

Closed in run 011
~~~~~~~~~~~~~~~~~

These changes are in the flow and the checks, and in the release database
since run 013:

- The scan chains are ordered from placement, with every head within
  0.22 mm of its scan_in.
- The flow's timing sessions read parasitics before the constraints, so
  their port budgets take sign-off's reference register.
- The electrical and setup stages share their count code.
- The schedule check's tolerance is scaled at ff.
- A project check holds every SRAM input other than the clocks to 0.15 ns,
  the specification's limit, because the macro is characterized to 0.04 ns
  only and its timing beyond that is extrapolated.
- The bench catches the second mutant draw's survivors at the idle count
  before a direct coefficient read and at the saturation of RESTARTS.

After the release commit
~~~~~~~~~~~~~~~~~~~~~~~~

This was closed after release 1.1, with no database changed. The flow's
final report (reports/6_final.txt) loaded both corners in one session and
read hold at -1.361 ns at ss and -1.627 ns at ff. make final_timing now
writes it from the per-corner sessions (+0.169 ns and +0.039 ns on run 013,
the sign of sign-off's +0.168 and +0.052 ns), and a rerun of the final
stage on a copy of run 013's build gave its final database, DEF and netlist
bit for bit. The integration notes' axi_clk_out delay was release 1.0's and
is now measured on run 013 with sign-off's parasitics, one corner a session
(make axi-clock-out: 3.060 ns at ss, 1.071 ns at ff).

Measured
~~~~~~~~

Figures are from the base's final database in run 015, which equals run
013's (release 1.1) bit for bit, judged by make signoff at 88083f9 (run
record "Run 015: release 1.2 from an empty build folder"), unless the Run
column says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput (core cycles per symbol, four pairs)
     - at most 72
     - 72; mean symbol interval 75.0 at 1.0 Mbaud
     - bench test=workload, run 009
   * - Bit-exact decisions and coefficients against the model
     - all cases
     - 15 of 15 bench items pass on the RTL; the bench passes on the
       synthesized and final netlists (22 of 22)
     - run 015, sign-off
   * - Mutants caught
     - 85% of 30, 70% of 20 in control
     - 96.7% and 100%; the survivor (a GAMMA register bit) is invisible at
       4 lanes
     - run 015, sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.57% of branches (CI runs it)
     - run 015, sign-off
   * - Instances at first synthesis
     - nearest 40,000 with LANES 4 or 5
     - 83,827 at 4 lanes, 97,986 at 5; LANES = 4 (88,912 cells now that
       each lane keeps its registers)
     - run 001, run 015
   * - Starting utilization over the L
     - 45%
     - 45.03% at floorplan (45.41% after placement), outline fixed at RTL
       freeze (6,673,025 um2, goal at most 6,700,000)
     - run 015, floorplan check
   * - 256-QAM convergence with dithered rounding
     - MSE at or below -38 dB
     - -40.2 to -43.2 dB on all pairs
     - run record "Model convergence run"
   * - Setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty
     - slack >= 0
     - +0.606 ns func at ss (scan_in[2] to
       lane[3].mac.update_multiply.k1[10]_reg; +1.784 tt, +2.194 ff);
       +8.946 ns shift at 40 ns
     - run 015, sign-off
   * - Hold at ff_n40C_1v95 and ss
     - slack >= 0
     - +0.210 ns ss, +0.052 ns ff; outputs +0.268 ns at ff; shift +0.052
       ns ff
     - run 015, sign-off
   * - core_clk insertion at unscheduled flops
     - 3.5 ns at ss and ff
     - 3.288 ns at ss (mean 3.064 ns), 1.227 ns at ff (mean 1.114 ns),
       over 7,726 registers; release 1.0: 4.189 ns at ss
     - run 015, clock check
   * - Skew among unscheduled flops
     - 0.7 ns
     - 0.577 ns at ss, 0.229 ns at ff; release 1.0: 1.219 ns at ss
     - run 015, clock check
   * - Scheduled offsets
     - within 2.0 ns
     - worst +0.618 ns at ss (coef2), +0.275 ns at ff (history2)
     - run 015, clock check
   * - Skew schedule table
     - each offset pin, intended and achieved at both corners, path served
       and slack
     - every row within its tolerance (0.350 ns at ss, 0.127 ns at ff);
       every served path keeps positive slack at both corners
     - run 015, clock check
   * - Capture order (R5)
     - capture flop + hold + 50 ps before its macro, both corners
     - met at both corners; tightest margin +0.097 ns at ff, +0.392 ns at
       ss
     - run 015, clock check
   * - Clock tree stage limits
     - latest unscheduled flop 3.0 ns, skew 0.5 ns at ss at placement;
       loads per level
     - 2.951 ns and 0.435 ns, no net over its level's load
     - run 015, tree stage
   * - Clock-pin slew at typical (sign-off)
     - 150 ps
     - 102.6 ps, 0 of 8,573 pins over (release 1.0: 134.2 ps)
     - run 015, sign-off
   * - Hold-buffer area
     - under 8% of standard-cell area
     - 0.11% (80 cells, 800.8 um2 of 712,465.8 um2); the balance's 6 clock
       delay cells count with the tree
     - run 015, hold-share check
   * - SRAM input transitions
     - 0.15 ns at ss, tt and ff (every input but the clocks)
     - 0 of 1,212 pin figures over; worst 0.126 ns at ss (lane[1] history
       RAM addr1[2], its buf_12 106 um away), 0.077 ns at tt, 0.056 ns at
       ff
     - run 015, SRAM transition check
   * - Routing
     - no overflow, no DRC
     - 0 router violations; KLayout DRC 0 violations (density not in
       sign-off; the kit's density deck, run by hand on run 015's GDS,
       found none); LVS clean with the SRAMs as black boxes
     - run 015, sign-off
   * - Antennas
     - none
     - 0 nets
     - run 015, sign-off
   * - Slew and capacitance (Liberty, SDC 1.5 ns)
     - none over
     - 0 pins over either at ss, tt and ff; port buffers pass
     - run 015, sign-off
   * - Register match against the RTL
     - match
     - passes (7 of 7 items): ports, 53 outputs, every register's clock and
       reset and 456 macro inputs proved equal; 7,194 of 8,267 registers'
       next states proved, the rest on 64 random runs of 20,000 cycles
       (README, section "Closed and open")
     - run 015, sign-off
   * - Static IR drop
     - 3% per rail
     - 0.45% (8.1 mV) on the worse rail, fed at 96 strap ends a rail
     - run 015, sign-off
   * - Power at the workload
     - (reported)
     - 140.2 mW, of which 28.2 mW in the clock (release 1.0: 148.1 mW,
       35.6 mW)
     - run 015, sign-off
   * - Cell area
     - (reported)
     - 712,466 um2 (release 1.0: 731,685 um2)
     - run 015, sign-off

Release 1.0: the stock clock tree
---------------------------------

Release 1.0 is commit ff71b7b, kept buildable. It missed the core_clk
insertion and skew at ss (4.189 ns and 1.219 ns), so it was not signed off.
make signoff gave SIGNOFF PASS at 7e68626, which differs from it only in
records and documents, in run 009's clone (its build folder seeded with
run 008's stages up to the repair stage, no layout stage rebuilt).
``signoff run signoff/rxeq.toml --release`` passed its release bars at
ff71b7b on the same database (32 checks, 41 min, run 010).

Runs 008 to 010
~~~~~~~~~~~~~~~

Run 008 rebuilt every stage from an empty build folder: 12 min to
placement, 100 min for the tree and routing and 52 min for the repair
stage.

Run 009 went through make signoff in a clean clone whose build folder was
seeded with run 008's stage results up to the repair stage, whose inputs
had not changed. make rebuilt from the electrical stage on, in several
invocations while that stage and the setup stage were fixed, and then ran
make signoff once at f6393d0 with nothing left to rebuild (run record "Run
009: the second electrical repair and make signoff").

.. list-table::
   :header-rows: 1

   * - Run 009, make signoff at f6393d0
     - Time
   * - electrical stage
     - 22.5 min
   * - setup stage
     - 11.7 min
   * - hold ECO
     - 19.5 min
   * - final database and GDS
     - 3.6 min
   * - views, at three jobs
     - 6 min
   * - sign-off run
     - 45 min
   * - project checks after it
     - 37 min
   * - that invocation in all (it exits non-zero because the clock check
       fails)
     - 78 min

Run 010 ran make signoff twice more in run 009's clone, at 89590fb and at
7e68626 (72 and 77 min), with only the views rebuilt in between (4.6 min).

These runs closed antennas, slew and capacitance and output hold (run
009), the register match, port buffers, read-data capture loads, clock-pin
slew, port-register skew, views and tables (run 008), and the skew
schedule's tolerance and the abstract's feed corridors (run 010).

The RTL was frozen at 005eda7. Run 008 changed one file after the freeze
(the sample FIFO's Gray pointer MSB, with sign-off's register match as the
reason; specification, section "RTL freeze").
