# Sichuanite-RXEQ

Sichuanite-RXEQ is the upstream receive equalizer and FEXT canceller for the
four VDSL pairs of a quad-port cabinet transceiver. Each pair gets a 48-tap
T/2-spaced complex equalizer, 24 symbol-spaced FEXT taps on the other pairs'
decisions, a 256-QAM slicer and a delayed-LMS update with dithered rounding.
Four MAC lanes, each with a coefficient RAM and a history RAM
(sky130_sram_1kbyte_1rw1r_32x256_8), run all 288 taps of a symbol in 72
cycles of a 75 MHz core clock. The block is one flat L-shaped level, `rxeq`, in
sky130hd, with an AXI4-Lite slave for control and coefficient read-back.

<img src="doc/rxeq_layout.png" width="320" alt="Routed rxeq, run 013">

**Release 1.2 is signed off.** It changes the AXI responses to SLVERR and
DECERR where release 1.1 answered OKAY, as a functional ECO on release
1.1's routed database (`eco/`, `make LEVEL=eco`, `signoff/rxeq_eco.toml`).
One `make signoff SIGNOFF_FLAGS=--record` at commit 88083f9, from a clean
clone with an empty build folder and without a stop (run 015), rebuilt the
base, whose final database equals release 1.1's bit for bit, and the ECO
level, and gave **SIGNOFF PASS** on both configurations (31 checks each)
with every project check passing at both levels. `signoff run --release`
passed on both at that commit (section Release). Nothing stands in
`signoff/pending`.

**Release 1.3, an 80 MHz speed grade of release 1.2, is signed off.** The
grade is release 1.2's function, pin for pin, closed at core_clk 12.5 ns as
a level of its own (`grade/`, `make LEVEL=rxeq_80`,
`signoff/rxeq_80.toml`), with the base's outline, macros, pins and grid
(specification, section "Speed grade: 80 MHz"). One `make signoff
SIGNOFF_FLAGS=--record` at commit 0c24cad, from a clean clone with an empty
build folder and without a stop (run 017), built the base, the ECO level
and the grade in its three lanes in 4.4 hours, every database equal to its
level's earlier build bit for bit, and gave **SIGNOFF PASS** on all three
configurations (31 checks each) with every project check of every level
passing. `signoff run --release` passed on all three at that commit (section
Release). Nothing stands in `signoff/pending`.

Release 1.1, the base, is kept and is what make builds without
`LEVEL=eco`. Its tree is the flow's own, planned stage by stage
(specification, section "Clock tree and skew schedule"): 3.288 ns and
0.577 ns of core_clk insertion and skew at ss, 1.227 ns and 0.229 ns at ff,
against 3.5 ns and 0.7 ns. It replaces the stock builder's tree of release
1.0, which missed at ss (4.189 ns and 1.219 ns).

## Targets and results

Figures are from the base's final database in run 015, which equals run
013's (release 1.1) bit for bit, judged by `make signoff` at commit 88083f9
(run record "Run 015: release 1.2 from an empty build folder"), unless the
Run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (core cycles per symbol, four pairs) | at most 72 | 72; mean symbol interval 75.0 at 1.0 Mbaud | bench test=workload, run 009 |
| Bit-exact decisions and coefficients against the model | all cases | 15 of 15 bench items pass on the RTL; the bench passes on the synthesized and final netlists (22 of 22) | run 015, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100%; the survivor (a GAMMA register bit) is invisible at 4 lanes | run 015, sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.57% of branches (CI runs it) | run 015, sign-off |
| Instances at first synthesis | nearest 40,000 with LANES 4 or 5 | 83,827 at 4 lanes, 97,986 at 5; LANES = 4 (88,912 cells now that each lane keeps its registers) | run 001, run 015 |
| Starting utilization over the L | 45% | 45.03% at floorplan (45.41% after placement), outline fixed at RTL freeze (6,673,025 um2, goal at most 6,700,000) | run 015, floorplan check |
| 256-QAM convergence with dithered rounding | MSE at or below -38 dB | -40.2 to -43.2 dB on all pairs | run record "Model convergence run" |
| Setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +0.606 ns func at ss (scan_in[2] to lane[3].mac.update_multiply.k1[10]_reg; +1.784 tt, +2.194 ff); +8.946 ns shift at 40 ns | run 015, sign-off |
| Hold at ff_n40C_1v95 and ss | slack >= 0 | +0.210 ns ss, +0.052 ns ff; outputs +0.268 ns at ff; shift +0.052 ns ff | run 015, sign-off |
| core_clk insertion at unscheduled flops | 3.5 ns at ss and ff | 3.288 ns at ss (mean 3.064 ns), 1.227 ns at ff (mean 1.114 ns), over 7,726 registers; release 1.0: 4.189 ns at ss | run 015, clock check |
| Skew among unscheduled flops | 0.7 ns | 0.577 ns at ss, 0.229 ns at ff; release 1.0: 1.219 ns at ss | run 015, clock check |
| Scheduled offsets | within 2.0 ns | worst +0.618 ns at ss (coef2), +0.275 ns at ff (history2) | run 015, clock check |
| Skew schedule table | each offset pin, intended and achieved at both corners, path served and slack | every row within its tolerance (0.350 ns at ss, 0.127 ns at ff); every served path keeps positive slack at both corners | run 015, clock check |
| Capture order (R5) | capture flop + hold + 50 ps before its macro, both corners | met at both corners; tightest margin +0.097 ns at ff, +0.392 ns at ss | run 015, clock check |
| Clock tree stage limits | latest unscheduled flop 3.0 ns, skew 0.5 ns at ss at placement; loads per level | 2.951 ns and 0.435 ns, no net over its level's load | run 015, tree stage |
| Clock-pin slew at typical (sign-off) | 150 ps | 102.6 ps, 0 of 8,573 pins over (release 1.0: 134.2 ps) | run 015, sign-off |
| Hold-buffer area | under 8% of standard-cell area | 0.11% (80 cells, 800.8 um2 of 712,465.8 um2); the balance's 6 clock delay cells count with the tree | run 015, hold-share check |
| SRAM input transitions | 0.15 ns at ss, tt and ff (every input but the clocks) | 0 of 1,212 pin figures over; worst 0.126 ns at ss (lane[1] history RAM addr1[2], its buf_12 106 um away), 0.077 ns at tt, 0.056 ns at ff | run 015, SRAM transition check |
| Routing | no overflow, no DRC | 0 router violations; KLayout DRC 0 violations (density not in sign-off; the kit's density deck, run by hand on run 015's GDS, found none); LVS clean with the SRAMs as black boxes | run 015, sign-off |
| Antennas | none | 0 nets | run 015, sign-off |
| Slew and capacitance (Liberty, SDC 1.5 ns) | none over | 0 pins over either at ss, tt and ff; port buffers pass | run 015, sign-off |
| Register match against the RTL | match | passes (7 of 7 items): ports, 53 outputs, every register's clock and reset and 456 macro inputs proved equal; 7,194 of 8,267 registers' next states proved, the rest on 64 random runs of 20,000 cycles (section Closed and open) | run 015, sign-off |
| Static IR drop | 3% per rail | 0.45% (8.1 mV) on the worse rail, fed at 96 strap ends a rail | run 015, sign-off |
| Power at the workload | (reported) | 140.2 mW, of which 28.2 mW in the clock (release 1.0: 148.1 mW, 35.6 mW) | run 015, sign-off |
| Cell area | (reported) | 712,466 um2 (release 1.0: 731,685 um2) | run 015, sign-off |

### Release 1.2, the ECO level

Figures are from run 015's ECO level on the base's final database, judged
by the same `make signoff` at commit 88083f9 (`signoff run
signoff/rxeq_eco.toml`: SIGNOFF PASS, 31 checks, lock included) and the
project's checks with `LEVEL=eco` (run record "Run 015: release 1.2 from
an empty build folder"). The ECO level's databases equal run 014's, where
it was first built (run record "Run 014: the AXI response ECO on release
1.1"). Every target of the table above is judged there again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Responses as the interface specification gives them | every row of its table, on the RTL and both netlists | the bench's 12 runs pass on the RTL (16 of 16 items) and on the synthesized and final netlists (24 of 24), including test=responses; the release 1.1 slave failed that bench in run 014 (1,799 errors in test=responses) | run 015, sign-off |
| Equivalence of the ECO netlist with the patched synthesis | proved, before layout and at the end | 6 of 6 items on the first ECO netlist (54 s) and on the final one; no point undecided | run 015, sign-off |
| Frozen design (ports, placement, pins, pin order, outline) | unchanged but the four tie cells | 6 of 6 items pass | run 015, sign-off |
| Cells added, removed, moved, resized | 44, 4, 0, 0 | 44, 4, 0, 0 | run 015, sign-off |
| Nets rerouted | 75 that the patch changes, with the router's moves of neighbours | 100 (25 neighbours) | run 015, sign-off |
| Mutants of the ECO's draw (the top, with the slave) | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; all 7 mutants in the new logic caught | run 015, sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | run 015, sign-off |
| Setup, every corner, both modes | slack >= 0 | +0.606 ns func at ss, as release 1.1 (the same path) | run 015, sign-off |
| Hold, every corner, both modes | slack >= 0 | +0.052 ns at ff | run 015, sign-off |
| core_clk insertion and skew at unscheduled flops | 3.5 ns and 0.7 ns at ss and ff | 3.288 and 0.577 ns at ss, 1.227 and 0.229 ns at ff, over 7,729 registers (three more than release 1.1) | run 015, clock check |
| Scheduled offsets, schedule table, capture order | as above | within 2.0 ns (worst +0.618 ns at ss), every row within tolerance, capture order met (tightest +0.097 ns at ff) | run 015, clock check |
| Hold-buffer area | under 8% | 0.11% (80 cells, none added) | run 015, hold-share check |
| SRAM input transitions | 0.15 ns | 0 of 1,212 over | run 015, SRAM transition check |
| Slew, capacitance, antennas, DRC, LVS, IR drop | none over, clean, 3% | 0 over at every corner (after the repair of the read decode), 0 antenna nets, DRC 0 (density not in sign-off; the kit's density deck, run by hand, found none), LVS clean, IR within the limit | run 015, sign-off |
| Scan shift | every chain | 9 chains, 8,576 flops (chain 0 now 1,009 long), against the ECO's own chain report | run 015, scan shift check |
| Four-state | no control output unknown after reset | pass on the patched RTL with the patched four-state bench | run 015, four-state check |
| Views against the layout | no problem | 0 problems (GDS, LEF, netlists, SPEF, Liberty within 1 ps, SDC) | run 015, views check |

### Release 1.3, the 80 MHz grade

Figures are from run 017, release 1.3's run at commit 0c24cad: `signoff
run signoff/rxeq_80.toml --record` in `make signoff` gave SIGNOFF PASS (31
checks, lock included), and every project check of `LEVEL=rxeq_80` passed
(run record "Run 017: release 1.3 from an empty build folder"). The grade's
databases there equal those of run 016, its first build (run record "Run
016: the 80 MHz speed grade's first build"), which gives the path classes,
the tree stage's two tries and the repair stages. Every target of the first
table is judged there again at 12.5 ns.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function, pin for pin | release 1.2's | the bench's 12 runs at 12.5 ns (16 of 16 items), the synthesized and final netlists (24 of 24); release 1.2's RTL and the grade's equal at every port in every cycle of the 12 runs | run 017, sign-off, compare-rtl |
| Planted faults on the grade's sources | each fails the bench | late error and coefficient reference, 2 of 2 | run 017, sign-off |
| Abstract pins against release 1.1's | same names, layers and positions | 171 pins, 297 rectangles, no difference | run 017, compare-pins |
| Setup at ss, tt and ff, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +0.248 ns func at ss (cmd_coef_addr[1] to sequencer.hold_pos[0]; +1.268 tt, +1.570 ff); outputs +0.305 ns (scan_out[1]); shift +8.254 ns at 40 ns | run 017, sign-off |
| Hold at ss, tt and ff | slack >= 0 | +0.090 ns ss, +0.043 ns tt, +0.033 ns ff; outputs +0.231 ns at ff | run 017, sign-off |
| Port budgets at 12.5 ns | slack >= 0 | decisions +4.151 ns, AXI +4.722 ns, scan +0.305 ns, AFE +10.814 ns at ss | run 017, path classes on sign-off's parasitics |
| core_clk insertion and skew at unscheduled flops | 3.5 ns and 0.7 ns at ss and ff | 3.132 and 0.602 ns at ss, 1.157 and 0.233 ns at ff, over 7,729 registers | run 017, clock check |
| Scheduled offsets, schedule table, capture order | within 2.0 ns; every row; met | worst +0.524 ns at ss (coef1), every row within tolerance, capture order met | run 017, clock check |
| Trunk and taps at the tree stage's trial route | 0.36 pF; no tap across a macro | 336.5 fF; none | run 017, tree stage |
| Clock-pin slew at typical | 150 ps | 98.6 ps, 0 of 8,576 pins over | run 017, sign-off |
| Hold-buffer area | under 8% | 0.12% (100 cells, 875.8 um2) | run 017, hold-share check |
| Starting utilization over the L | 45% (the base's outline) | 45.02% at floorplan, 45.41% after placement; outline 6,673,025 um2 | run 017, floorplan check |
| SRAM input transitions | 0.15 ns at ss, tt and ff | 0 over; worst 0.124 ns at ss (lane[0] history RAM din0[1]) | run 017, SRAM transition check |
| Slew, capacitance, antennas, DRC, LVS | none over, clean | 0 over at every corner, 0 antenna nets, DRC 0 (density not in sign-off), LVS clean | run 017, sign-off |
| Static IR drop | 3% per rail | 0.47% on the worse rail | run 017, sign-off |
| Register match against the RTL | match | passes (7 of 7); 7,201 of 8,270 registers' next states proved, 1,069 of 25,317 points on 64 random runs of 20,000 cycles | run 017, sign-off |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 28 of 30, 19 of 20 (release 1.2's three survivors); 100% of lines, 99.57% of branches | run 017, sign-off |
| Scan shift, four-state, views | every chain; pass; no problem | 9 chains, 8,576 flops; pass; 0 problems | run 017, project checks |
| Power at the workload | (reported) | 147.1 mW at tt, SRAMs at 6.4 mW each | run 017, sign-off |
| Cell area | (reported) | 710,483 um2 (release 1.2: 712,731 um2) | run 017, sign-off |

## Closed and open

Closed in run 017 (run record "Run 017: release 1.3 from an empty build
folder"): release 1.3's run. One `make signoff SIGNOFF_FLAGS=--record` at
0c24cad from an empty build folder built the three levels in the
Makefile's lanes without a stop in 4 hours 26 minutes and gave SIGNOFF PASS
on all three configurations with every project check passing at every
level; each level's databases equal its earlier build (the base's final
database release 1.1's, md5 53e8115b; the ECO level's run 015's, cdf0eb23;
the grade's run 016's, 9966a1e4). Its three sign-off runs overlapped for 3
minutes, and the thread pool does not count memory: a base release run
started by hand beside two of them ran the machine out of memory (section
Release). make signoff now starts at most two sign-off runs at once
(8f27841, after the release commit). The kit's density deck, run by hand on
the grade's GDS, found no violation (smallest clear area 0.788 on met1).
Nothing stands in `signoff/pending`.

Weaknesses of release 1.3, listed and not mended:

- The bench is locked for the grade, and two of its gaps stay open (design
  review, case G4). The line-locked run (test=freeze) clocks afe_clk at
  117.19 ns at 12.5 ns, so eight afe_clk periods are 75 core cycles as at 75
  MHz, and FREEZE writes are never aimed at frame cycles 75 to 79, which
  exist only at 80 MHz with afe_clk at 125 ns. The AXI run's CTRL.INIT sweep
  is fixed to a 75-cycle frame.
- `make LEVEL=rxeq_80 compare-rtl` compares release 1.2's RTL and the
  grade's on the twelve runs of the grade's design JSON, not on the 66 ms
  restarts run. A one-cycle delay of the error broadcast moves no port in
  any run, and the comparison fails on it only because the lanes'
  adaptation-latency assertion stops the runs. A register added inside a
  lane behind that assertion (tests/compare/late_error_capture.patch)
  passes the bench; the comparison, which now traces each lane's error and
  decision registers and coefficient write port beside the ports, fails on
  it at lane 0's error register (commit after release 1.3's; before, it
  passed the comparison too). Those 68 lane points are named in the
  script, so an RTL change that renames one must change the list. The grade
  carries no RTL patch, so the comparison sees two equal trees.
- The comparison uses the Verilator that PATH gives (sign-off's 5.046 here).
  With Debian's 5.032 first on PATH, 7 of the 12 runs change length.

Closed in run 015 (run record "Run 015: release 1.2 from an empty build
folder"): release 1.2's run. One `make signoff SIGNOFF_FLAGS=--record` at
88083f9 from an empty build folder rebuilt both levels without a stop in
4.5 hours and gave SIGNOFF PASS on both configurations with every project
check passing at both; the base's final database equals release 1.1's
(md5 53e8115b) and the ECO level's equals run 014's (md5 cdf0eb23). The
run showed that the Makefile's phony target `eco` named both the base's
hold ECO stage and the ECO level, so `all` built the ECO level alone before
the base's views (about 20 minutes lost, nothing left out); the hold ECO
stage's target is now `hold_eco` (59f4a12, after the release commit). The
kit's DRC density deck, which sign-off does not run, was run by hand on
both GDS files and found no violation (run record, section "DRC density by
hand").

Closed in run 014 (run record "Run 014: the AXI response ECO on release
1.1"): the AXI error responses, as a functional ECO whose level signs off
with every project check passing at that level (scan shift on the ECO's
own chain report, four-state, clock targets with capture order and the
schedule, hold-buffer share, SRAM input transitions, views). On the way, sign-off found
the first ECO layout's 41 decode nets unrouted, since incremental global
routing gave no guides to nets made in an earlier session, and then one
decode cell over its capacitance. The route step now makes such nets again
inside its window and stops on a changed net without wires, and the
placement step repairs the new cells and nets alone.

Weaknesses of release 1.2, listed and not mended:

- The frozen check counts 100 nets rerouted: the patch changes 75 (41 new
  and 34 base nets), and the router moved 25 neighbouring wires to clear its
  spacing to the new ones. The goal allows those 25, measured on this
  layout and not derived, since the router offers no way to hold the other
  wires fixed.
- The ECO's mutant draw is held to the top, into which the slave is
  flattened (the other modules are mutated under the base configuration).
  It catches all seven mutants of the new logic and leaves three survivors
  that no legal stimulus reaches: reg_read without its reset (it clears on
  the first axi_clk edge of any reset that meets the 500 ns minimum),
  WVALID stuck at 1 in the write strobe (AXI holds WVALID high until its
  handshake, which is when the strobe is read), and an inverted bit of
  lane 0's init address, which permutes the init writes of equal data.
- The response tests run on both netlists only from the bench's random and
  all-ones starts; afe_rst_n's not touching the responses rests on the
  hold checks alone.
- DRC density is not part of sign-off. The kit's density deck was run by
  hand in run 015 (no violation, smallest clear area 0.787 on met1 against
  0.40) and is no project check; no minimum density over windows is
  checked.

Closed in run 013 (run record "Run 013: release 1.1 from an empty build
folder"): the core_clk insertion and skew, the last target that release 1.0
missed, with the flow's own tree (runs 011 to 013). Four misses seen after
detailed routing, on run 012's dev continuations and on this run's dev
previews of its later stages, were mended in the flow before the release
run reached them: SRAM read-address pins in
the channel between a lane's RAMs, whose buffer stands at the nearest row
about 100 um away (its driver is now sized to buf_12 in the repair stage);
a hold cell that drove 146 fF across a macro (the hold ECO now moves its
delay cells beside far loads); a net that routing had detoured over 1 mm
(the electrical stage now puts a buf_8 beside the driver of a net that its
repair leaves over a limit); and an SRAM output 0.5 fF over its load (the
setup stage now buffers an SRAM output within 5% of the view's limit). The
release run also met a net routed on met5 0.58 um from a supply feed
corridor, which the abstract's writer refused; the final stage now routes
such nets again with the corridors blocked. The hold-share check now counts
the balance's clock delay cells with the clock tree.

Closed in run 011 (in the flow and the checks, in the release database since
run 013): the scan chains are ordered from placement, with every head within
0.22 mm of its scan_in; the flow's timing sessions read parasitics before
the constraints, so their port budgets take sign-off's reference register;
the electrical and setup stages share their count code; the schedule
check's tolerance is scaled at ff; a project check holds every SRAM input
other than the clocks to 0.15 ns, the specification's limit, since the
macro is characterized to 0.04 ns only and its timing beyond that is
extrapolated; and the bench catches the second mutant draw's survivors at
the idle count before a direct coefficient read and at the saturation of
RESTARTS. Closed before: antennas, slew and capacitance and output hold
(run 009), the register match, port buffers, read-data capture loads,
clock-pin slew, port-register skew, views and tables (run 008), the skew
schedule's tolerance and the abstract's feed corridors (run 010).

Weaknesses, listed and not mended:

- Sign-off's register match passes, but not as a full proof: its note on
  run 013 says that 1,073 of 25,308 compare points rest on 20,000 random
  cycles. They are 1,049 bits of the pipelined partial products (k1, k2 and
  k3, low, mid and high) of every lane's filter and update multipliers, and
  24 bits of combiner.y_re and combiner.y_im, from combiner.y_im[10] on.
- The root's trunk reads 0.402 pF on sign-off's extraction, 2 fF over the
  0.40 pF that the tree stage holds it to at placement (0.370 pF there), and
  one tap net, which crosses lane 0's history RAM to a single register,
  reads 0.184 pF against a tap's 0.12 pF; that register is the latest one
  (3.288 ns).
- Closed after release 1.1, with no database changed: the flow's final
  report (reports/6_final.txt) loaded both corners in one session and read
  hold at -1.361 ns at ss and -1.627 ns at ff. make final_timing now writes
  it from the per-corner sessions (+0.169 ns and +0.039 ns on run 013, the
  sign of sign-off's +0.168 and +0.052 ns), and a rerun of the final stage
  on a copy of run 013's build gave its final database, DEF and netlist bit
  for bit. The integration notes' axi_clk_out delay was release 1.0's and
  is now measured on run 013 with sign-off's parasitics, one corner a
  session (make axi-clock-out: 3.060 ns at ss, 1.071 ns at ff).
- The fixes of run 013 were each seen on one database (the dev copies and
  the release run); the check that the SRAM outputs' margin of 5% covers
  the difference between the flow's and sign-off's extraction rests on that
  one case.

The RTL was frozen at 005eda7. Run 008 changed one file after the freeze
(the sample FIFO's Gray pointer MSB, with sign-off's register match as the
reason; specification, section RTL freeze).

The SDC sets no clock-path slew limit, so the project has no clock-pin slew
script of its own; sign-off's clock-pin slew check at typical stands.

## Tools

`signoff` (the project's sign-off command) is required, with Yosys
(read_slang built in), OpenROAD, Verilator 5, Icarus Verilog, Python 3 with
NumPy and the sky130A PDK with sky130_sram_macros at `$PDK_ROOT`. `.ci/run`
installs Debian's python3-numpy when the Python on the path lacks NumPy.

## Running the checks

The test command is

    make ci

It runs four parts side by side: the model's self-check, the four-state
check and `signoff run --only lock,design,bench,coverage,mutants` of the
base; the same sign-off groups and the four-state check of the ECO level on
the patched sources; the speed grade's lock, design and bench on its
sources, its synthesis and `signoff run --early` on that netlist; and the
flow through detailed placement
(which fails on an unconstrained endpoint, an SDC name that matches nothing,
an illegal macro or an unconnected supply), the floorplan and scan check
script, and `signoff run --early` on the placed database; the ECO part also
synthesizes the patched RTL and runs `signoff run --early` on that netlist.
With the grade's part, clean-clone runs of `.ci/run` passed at af24a13 in
16.8 min while two detailed routing runs shared the machine, at 1e6994c
in 11.9 min beside a sign-off run, at 6a57c00 in 9.1 min (run 016), and at
120fb2c in 12.0 min at nice 19 beside release 1.3's run, and at c14e732
in 10.1 min (run 017). A
clean-clone run of `.ci/run` with an empty HOME at commit 59f4a12 passed in
11.5 min on this machine while the ECO level's release run shared it (run
015), and at a31bb3c in 10.0 min beside an ECO sign-off run (run 014). Before the ECO part was added, a
clean-clone run at commit bb450ea took 18.1 min on this
machine (15 cores, the flow pinned at 4 threads) and passed, while a
sign-off run shared the machine, and at ca0512c 16.5 min beside a layout run
(run 013). At a9c2126 it took 25.8 min under
a heavier load, of which the mutants took 775 s, since the bench's 63 s
RESTARTS run is repeated for every mutant that no faster run catches; at
ff71b7b, on an idle machine and without that run, 11 min.

`make signoff` rebuilds every stage from the committed files into build/rxeq
(synthesis, floorplan, placement, the clock tree, which routes the design
globally to balance the tree on those parasitics and stops there if a net
is over its level's load or the tree misses 3.0 ns or 0.5 ns of skew at
placement, global routing, the clock check on global routing's parasitics,
which must pass before detailed routing starts and there judges the tree
alone, reporting the served paths' slack that the hold ECO mends later, detailed routing, then four stages on
the routed database: a repair of slew, capacitance and setup on sign-off's
extraction, a second electrical repair on the repaired database's own
extraction, a setup stage, and the hold ECO, and the final stage, which
routes again any net too close to a supply feed corridor), builds the hand-off views, runs
`signoff run signoff/rxeq.toml`, and then the project checks (floorplan, scan
shift through every chain, four-state, clock targets with capture order and
the skew schedule table, hold-buffer share, SRAM input transitions, and the
views against the layout). It fails where any of them fails. Every stage is keyed by the
content of its inputs and is redone only when they change. The flow runs 4
threads to placement and 8 from the clock tree on. In run 013, from an
empty build folder on this machine with dev runs beside it, the stages took
7.8 min to the end of placement, 19.7 min for the tree stage with its trial
global route and hold step, 8 min for global routing and its clock check,
53 min for detailed routing with three antenna rounds, 31 min for the
repair stage, 21 min for the electrical stage, 7.5 min for the setup stage,
14 min for the hold ECO, 8.3 min for the final stage (with one corridor
reroute), 12 min for the final timing, GDS and views, and 39 min for the
sign-off run (section Release): 3.7 hours before the project checks. In
run 015, with nothing else on the machine, the base took 2.7 hours to its
final database, and `make signoff` of both levels 4.5 hours to its end
(run record "Run 015: release 1.2 from an empty build folder").

Run 009 went through it in a clean clone whose build folder was seeded with
run 008's stage results up to the repair stage, whose inputs had not changed;
make rebuilt from the electrical stage on, in several invocations while that
stage and the setup stage were fixed, and then ran `make signoff` once at
f6393d0 with nothing left to rebuild (run record "Run 009: the second
electrical repair and make signoff"): 22.5 min for the electrical stage, 11.7 min for the setup stage, 19.5 min for the hold ECO, 3.6 min for the final database and GDS, 6 min for the views at three jobs, 45 min for the sign-off run and 37 min for the project checks after it (78 min in all for that invocation, which exits non-zero because the clock check fails). Run 008 had rebuilt every
stage from an empty build folder: 12 min to placement, 100 min for the tree
and routing, 52 min for the repair stage. Run 010 ran `make signoff` twice
more in run 009's clone, at 89590fb and at 7e68626, 72 and 77 min, with only
the views rebuilt in between (4.6 min).

`make signoff` then builds the ECO level too and signs it off: it runs the
base's sign-off and its checks beside the ECO level's build (`make
LEVEL=eco eco-level views`), then the ECO's sign-off (`signoff run
signoff/rxeq_eco.toml`) once the base's has ended, since both renew
runs/signoff.csv under --record, with the ECO's checks beside it (scan
shift on the ECO's own chain report, four-state on the patched RTL and
bench, clock targets, hold-buffer share, SRAM input transitions, views). The
floorplan check is the base's alone, since the frozen check holds the ECO
to the base's placement, pins and outline. In run 014 the ECO level took
2.5 min for the patched synthesis, 11 s for the ECO's netlist, 1 min for
sign-off's equivalence on it, 36 s for legalization and repair, 9 to 14 min
for routing (with other runs beside it), and about 15 min for the final
timing, GDS and views; its sign-off run took 36 min, of which KLayout's DRC took 16.

From release 1.3 on, `make signoff` runs three lanes: the speed grade's
build from its first stage beside the base's, and the ECO level's once the
base's final database is built. Each lane builds its level and its views,
then runs its sign-off beside its side checks, and the clock and SRAM
checks after it. Every tool session and sign-off run holds as many tokens
of a 15-thread pool as it runs threads (scripts/lease.sh), so at most 15
threads are busy while no stage's thread count changes. Since the pool
counts threads and not memory, at most two sign-off runs start at once
(SIGNOFF_SLOTS, a second pool of two; after release 1.3's commit, tried on
stand-in commands only). In run 017, release 1.3's run, the three lanes
took 4.4 hours together (section Release); its three sign-off runs
overlapped for 3 minutes, and a third sign-off run started by hand beside
two of them ran the machine out of memory.

`make LEVEL=rxeq_80` builds the 80 MHz grade alone into build/rxeq_80 from
its own sources (`make grade-sources`: the base's RTL and bench with the
ECO's patches and any of `grade/`), on 4 threads to placement and 6 from
the tree on. With `LEVEL=rxeq_80` every other target works on the grade,
and it adds two checks: `compare-pins` (its abstract against release 1.1's)
and `compare-rtl` (release 1.2's RTL and the grade's on every bench run,
every port and each lane's error and decision registers and coefficient
write port in every cycle). In run 016 its stages took 7.5 min to the end of
placement, 20.7 min for the tree stage, 5.8 min for global routing, 63 min
for detailed routing, 33 min for the repair stage, 17 for the electrical
stage, 15 for the hold ECO, 2.5 for the final stage and GDS, 13 for the
views and 34 for its sign-off.

`make eco` (or `make LEVEL=eco eco-level`) builds the ECO level alone into
build/rxeq_eco from the base's final database: the patched sources
(`make eco-sources`), their synthesis by the base's script, the decode of
the new registers from a synthesis of the patched slave alone
(flow/eco_synth.tcl, scripts/eco_cells.py), and flow/eco_responses.tcl in
three steps (netlist, sign-off's equivalence on it, placement with repair,
routing of the changed nets). With `LEVEL=eco` every other target (views,
views-update into views/eco, the project checks) works on the ECO level.

`make views` builds the GDS, the abstract LEF, the timing models of each mode
at ss, ff and tt, the netlists, the SPEF of each corner and the stand-alone
SDC of each mode and corner into build/rxeq/views; `make views-update` copies
the LEF, the models and the SDC into views/, which sign-off holds equal to the
rebuilt ones, and `make check-views` compares every view with the layout.
`python3 model/gen_cases.py` regenerates the test cases.

## Release

Release 1.3 is commit 0c24cad. Run 017 cloned main at that commit beside
the project's lock folder, with an empty build folder, and ran `make signoff
SIGNOFF_FLAGS=--record` once, without a stop, from 16:44 to 21:10 UTC on 27
December (4 hours 26 minutes), in the Makefile's three lanes. It built the
base, whose databases from synthesis to the final one equal release 1.2's
(and so release 1.1's) bit for bit, the ECO level, whose databases equal
run 015's, and the 80 MHz grade, whose databases equal run 016's, and gave
SIGNOFF PASS on `signoff/rxeq.toml`, `signoff/rxeq_eco.toml` and
`signoff/rxeq_80.toml` (31 checks each, lock included), with every project
check of the three levels passing. The three renewals of runs/signoff.csv
left it as committed, so the release is the run's own commit. `signoff run
--release` then passed at 0c24cad on all three: the base with 32 checks
(record and faults included, 35 min), the grade with 32 checks (record and
faults included, 34 min) and the ECO level with 32 checks (record and
frozen included, 36 min). The base's first release run, started beside two
of make's sign-off runs, was killed for memory in its routing check and
passed when run again (run record, section "What failed or went
unchecked"). The hand-off views of release 1.3 are in
views/rxeq_80, and the integration notes give them in section "Release 1.3:
the 80 MHz grade".

Release 1.2 is commit 88083f9. Run 015 cloned main at that commit beside
the project's lock folder, with an empty build folder, and ran `make signoff
SIGNOFF_FLAGS=--record` once, without a stop, from 05:33 to 10:05 UTC on
27 December (4.5 hours). It rebuilt the base, whose databases from
placement to the final one equal run 013's (release 1.1) bit for bit, and
the ECO level, whose databases equal run 014's, and gave SIGNOFF PASS on
`signoff/rxeq.toml` (31 checks, lock and faults included) and on
`signoff/rxeq_eco.toml` (31 checks, lock and frozen included), with every
project check of both levels passing. Both renewals of runs/signoff.csv
left it as committed, so the release is the run's own commit. `signoff run
--release` then passed at 88083f9 on both: the base with 32 checks (record
included, 38 min) and the ECO level with 32 checks (record and frozen included, 39 min). The hand-off
views of release 1.2 are in views/eco, release 1.1's in views/, and the
integration notes give both.

Release 1.1 is commit d4912c0, and what make builds without `LEVEL=eco`
at 88083f9 is release 1.1's database (run 015). Run 013 built it from a clean clone of
main with an empty build folder, in one `make signoff
SIGNOFF_FLAGS=--record` that was stopped and taken on three times in the
same clone as fixes for its later stages landed: it started at 71be6f2
(synthesis to detailed routing and the repair stage), took the electrical
stage from ca0512c, was stopped during the setup stage and started again at
97990bd (setup stage and hold ECO), was stopped again when the abstract's
writer refused a net near a feed corridor and started again at 64de675
(final stage, GDS and views), and was stopped once the views were built,
since views/ still held release 1.0's timing models. The views were then
committed (bb450ea) and `make signoff SIGNOFF_FLAGS=--record` at bb450ea in
that clone rebuilt nothing and gave SIGNOFF PASS with 30 checks and every
project check passing (floorplan and scan checks, scan shift through all 9 chains and 8,573 flops, four-state, clock targets with capture order and the skew schedule, hold-buffer share, SRAM input transitions, and the views against the layout; 58.7 min). Each stage ran once, on the scripts
of the commit named for it, and each pull changed only the scripts of
stages that had not yet run; the placement, tree and routed databases are
bit for bit those of run 012's build C at 26e833e. No `make signoff` has
run uninterrupted at d4912c0 itself from an empty build folder. Run 015's
build at 88083f9 repeats run 013's databases bit for bit; between the two
commits the base's stage scripts changed only in the final summary
and its per-corner sessions (flow/finish.tcl, flow/corner_timing.tcl), besides the Makefile and the
ECO level's new files. `signoff run
signoff/rxeq.toml --release` passed its release bars at d4912c0
(SIGNOFF PASS, 31 checks passed, record included; lock, frozen and levels
not applicable; 34.3 min, run 013), which differs from bb450ea only in the emptied pending
list and runs/signoff.csv as renewed by that run. The
hand-off views in views/, the schedule and hold-share tables and the
integration notes' clock figures come from run 013's final database.

Release 1.0 is commit ff71b7b, kept buildable: `make signoff` gave SIGNOFF
PASS at 7e68626, which differs from it only in records and documents, in run
009's clone (its build folder seeded with run 008's stages up to the repair
stage, no layout stage rebuilt), and `signoff run signoff/rxeq.toml
--release` passed its release bars at ff71b7b on the same database
(32 checks, 41 min, run 010). It missed the core_clk insertion and skew at
ss (4.189 ns and 1.219 ns), so it was not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model, case generator, model runs |
| tests/cases/ | generated test cases |
| constraints/ | SDC for the func and shift modes, and the 80 MHz grade's (rxeq_80_*) |
| flow/, Makefile | synthesis, scan, floorplan, power grid, placement, clock tree, routing, repair, ECO, finishing and view scripts |
| scripts/ | project checks and table generators |
| eco/ | the functional ECO of release 1.2: RTL, bench and four-state bench patches, the ECO's design description |
| grade/ | the 80 MHz speed grade's design description (and any RTL patch of its own) |
| views/ | generated hand-off abstract, timing models and SDC; release 1.2's in views/eco, the 80 MHz grade's in views/rxeq_80 |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and run records |
