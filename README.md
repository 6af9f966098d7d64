# Sichuanite-RXEQ

Sichuanite-RXEQ is the upstream receive equalizer and FEXT canceller for the
four VDSL pairs of a quad-port cabinet transceiver. Each pair gets a 48-tap
T/2-spaced complex equalizer, 24 symbol-spaced FEXT taps on the other pairs'
decisions, a 256-QAM slicer and a delayed-LMS update with dithered rounding.
Four MAC lanes, each with a coefficient RAM and a history RAM
(sky130_sram_1kbyte_1rw1r_32x256_8), run all 288 taps of a symbol in 72
cycles of a 75 MHz core clock. The block is one flat L-shaped level, `rxeq`, in
sky130hd, with an AXI4-Lite slave for control and coefficient read-back.

<img src="doc/rxeq_layout.png" width="320" alt="Routed rxeq, run 009">

Sign-off passes: `signoff run signoff/rxeq.toml` gave **SIGNOFF PASS** (31
checks passed; frozen, levels and record not applicable) on run 009's final
database, in one `make signoff` at commit 7e68626, and `signoff run --release`
passed as well (32 checks, at ff71b7b). One target of the specification is still missed
and stands in `signoff/pending`: the core_clk insertion and skew at ss
(section Closed and open). **The block is therefore not signed off**, though
every sign-off check and every other project check passes.

Release 1.1 is under way and not built. Runs 011 and 012 replaced the
stock tree builder on core_clk with the flow's own script, which builds six
stages for every register to a load limit per level. In run 012 the tree
stage passed its limits in a `make signoff` from an empty build folder
(latest unscheduled register 2.812 ns, skew 0.299 ns at placement, against
3.0 and 0.5 ns), and on global routing's parasitics the clock check read
3.345 ns and 0.677 ns against the 3.5 and 0.7 ns targets, with capture
order met, but the skew schedule missed on the rows of lanes 0 and 1 (up
to +0.414 ns against 0.35 ns), so make stopped before detailed routing.
Taken on by hand as a dev run and routed, that tree passes insertion, skew
and capture order at both corners with the flow's own extraction (3.276 and
0.555 ns at ss, 1.204 and 0.224 ns at ff) and misses the schedule by 8 to
18 ps. The placement estimate puts the north arm 0.3 ns early, so the tree
stage at the head of main now routes the design globally and balances on
those parasitics; on run 012's placement it reads 2.951 ns and 0.435 ns at
placement and, in a dev preview without the stage's repair and hold steps,
3.124 ns and 0.456 ns at global routing with every schedule row within its
tolerance. In a `make signoff` from an empty build folder at 26e833e (build
C) the check at global routing read 3.119 and 0.459 ns, and routed (taken
on by hand as a dev run) 3.244 and 0.549 ns at ss, 1.208 and 0.215 ns at ff
with the flow's extraction, capture order and every schedule arrival met;
the served paths' hold into the macros' pins (up to 0.069 ns short before
the hold ECO) is still to be judged on a final database. Two more misses
stand in the way of the release, both seen on build B's final database: 24
SRAM read-address pins at 0.45 to 0.80 ns against the 0.15 ns input limit
(long-wire repeaters on clkbuf_1 from the repair stage), and one hold-ECO
delay cell driving 146 fF across a macro, which failed sign-off's electrical
check. On build B's final database (c054231's tree, dev) the clock check
on sign-off's parasitics passed insertion and skew at both corners for the
first time (3.284 and 0.563 ns at ss, 1.205 and 0.228 ns at ff) with
capture order met, and missed the schedule at ff by up to 18 ps; the
hold-share check could not run there, since it takes the balance's clock
delay cells for unnamed hold cells. No `make signoff` at the head of main has been run to its end,
so every figure in the targets table below except where it names run 011
or 012 is release 1.0's (run records "Run 011: a clock tree planned stage
by stage" and "Run 012: the planned tree through the tree stage and global
routing").

## Targets and results

Figures are from run 009's final database (built at c48dd15), judged by `make signoff` at commits 89590fb and 7e68626 in run 010, unless the Run column says otherwise. Run 010 rebuilt no layout stage, and its sign-off figures equal run 009's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (core cycles per symbol, four pairs) | at most 72 | 72; mean symbol interval 75.0 at 1.0 Mbaud | bench test=workload, run 009 |
| Bit-exact decisions and coefficients against the model | all cases | 15 of 15 bench items pass on the RTL; the bench passes on the synthesized and final netlists (22 of 22) | run 009 |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100%; the survivor (a GAMMA register bit) is invisible at 4 lanes | run 009 |
| Coverage | 90% of lines and branches | 100% of lines, 99.57% of branches (CI runs it) | run 009 |
| Instances at first synthesis | nearest 40,000 with LANES 4 or 5 | 83,827 at 4 lanes, 97,986 at 5; LANES = 4 (88,920 cells now that each lane keeps its registers) | run 001, run 008 |
| Starting utilization over the L | 45% | 45.03% at floorplan, outline fixed at RTL freeze (6,673,025 um2, goal at most 6,700,000) | run 008 |
| 256-QAM convergence with dithered rounding | MSE at or below -38 dB | -40.2 to -43.2 dB on all pairs | run record "Model convergence run" |
| Setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +0.079 ns func at ss (scan_in[2] to the head of scan chain 2; +1.308 tt, +1.864 ff); +8.923 ns shift at 40 ns | run 009, sign-off |
| Hold at ff_n40C_1v95 and ss | slack >= 0 | +0.169 ns ss, +0.038 ns ff; outputs +0.349 ns at ff (run 008: -0.016 ns on s_axi_rdata[25]); shift +0.038 ns ff | run 009, sign-off |
| core_clk insertion at unscheduled flops | 3.5 ns at ss and ff | **missed**: 4.189 ns at ss (mean 3.577 ns), 1.543 ns at ff; missed at ss in three attempts (4.46 ns in run 004, 4.002 ns in run 007, 4.189 ns in run 008, whose tree run 009 keeps). The fourth tree: run 011, 3.379 ns at ss and 1.255 ns at ff routed with the flow's extraction (capture order failing); run 012 (build B, c054231), 2.812 ns at placement, 3.345 ns at ss and 1.279 ns at ff on global routing's parasitics, 3.276 ns at ss and 1.204 ns at ff routed with the flow's extraction (capture order met, schedule missed by 8 to 18 ps), not sign-off's | run 010, clock check; runs 011 and 012, tree stage and clock check |
| Skew among unscheduled flops | 0.7 ns | **missed**: 1.219 ns at ss, 0.446 ns at ff. Run 011: 0.661 ns at ss and 0.245 ns at ff routed with the flow's extraction. Run 012 (build B): 0.299 ns at placement, 0.677 ns at ss and 0.227 ns at ff on global routing's parasitics, 0.555 ns at ss and 0.224 ns at ff routed with the flow's extraction | run 010, clock check; runs 011 and 012 |
| Scheduled offsets | within 2.0 ns | worst +0.740 ns (a lagged SRAM clock pin) | run 010, clock check |
| Skew schedule table | each offset pin, intended and achieved at both corners, path served and slack | 28 of 28 arrivals within the derived 0.35 ns of their intended value (worst +0.290 ns at ss); every served path keeps positive slack at both corners | run 010, clock check |
| Capture order (R5) | capture flop + hold + 50 ps before its macro, both corners | met at both corners; tightest margin +0.086 ns at ff, +0.362 ns at ss | run 010, clock check |
| Clock-pin slew at typical (sign-off) | 150 ps | 134.2 ps, 0 of 8,573 pins over (run 007: 856.5 ps) | run 009, sign-off |
| Hold-buffer area | under 8% of standard-cell area | 0.36% (261 cells, 2,612.5 um2 of 731,685.5 um2) | run 010, hold-share check |
| Routing | no overflow, no DRC | 0 router violations; KLayout DRC 0 violations (density not checked); LVS clean with the SRAMs as black boxes | run 009, sign-off |
| Antennas | none | 0 nets (run 008: 2 on met4) | run 009, sign-off |
| Slew and capacitance (Liberty, SDC 1.5 ns) | none over | 0 pins over either at ss, tt and ff (run 008: 146 and 13 at ss); port buffers pass | run 009, sign-off |
| Register match against the RTL | match | passes: every register matched, 0 without a partner (run 007: 482) | run 009, sign-off |
| Static IR drop | 3% per rail | 0.46% (8.3 mV) on the worse rail, fed at 96 strap ends a rail | run 009, sign-off |
| Power at the workload | (reported) | 148.1 mW, of which 47.8 mW in the SRAMs and 35.6 mW in the clock (16.7 mW in run 007, before the leaves were cut to 16 flops on clkbuf_16) | run 009, sign-off |

## Closed and open

Closed in run 009: antennas (0 nets), slew and capacitance (0 pins over at
every corner), and output hold at ff, after a second electrical repair stage
on the repaired database's own extraction, a setup stage, and the removal of
the 23 delay buffers that the tree builder had put in front of axi_clk_out
(run record "Run 009: second electrical repair, the forwarded clock and the
last antennas"). Closed in run 008: the register match against the RTL,
port buffers, the read-data capture loads, the clock-pin slew at typical and
port-register skew, the hand-off views and the schedule and hold-share
tables.

Closed in run 010: the skew schedule. Its check had held each arrival to
0.15 ns at ss, a figure that no path called for, and failed 16 of 28 rows on
run 009. The tolerance is now derived from the served paths' skew budget
(0.35 ns, half the 0.7 ns skew limit; specification, section "Clock tree and
skew schedule"), and all 28 rows pass on the same database. Also closed in
run 010: the abstract now leaves met5 open in front of the 192 supply strap
ends that the chip feeds, which lie 10.12 um inside the edges, so a chip
wire can reach them (integration notes, section Power). Both are in the run
record "Run 010: schedule tolerance, feed corridors and the
release run".

Open, in `signoff/pending` with its figure and cause: the core_clk
insertion and skew at ss, which has missed in three attempts (runs 004, 007
and 008; best figure 4.002 ns in run 007). On run 009's extracted tree the
port buffer and the root alone take 1.27 ns at ss on the latest path, and
three of the four levels below it drive 0.25 to 0.35 pF each at 0.62 to
0.70 ns, against the 0.12 pF that the specification's budget gives a level
(run record "Run 010: schedule tolerance, feed corridors and the
release run"). Run 009 changed the tree only on the forwarded clock's
branch. A study in run 010 split every overloaded clock buffer of the routed
tree in place and stopped at 3.65 ns at estimate (3.84 before), because each
split moves its input wire onto the level above, so the target needs a new
tree with one level fewer on every late path rather than an ECO.

Weaknesses listed at release 1.0 and mended in run 011 (in the flow and the
checks; the release database does not have them yet): the scan chains are
ordered from placement, with every head within 0.22 mm of its scan_in (chain
2's lay 3 mm away and its port path was the tightest setup path, +0.079 ns);
the flow's timing sessions read parasitics before the constraints, so their
port budgets take sign-off's reference register (the ECO stages had picked
one 0.24 ns later, read with no wires, and saw that path at -0.158 ns); the
electrical and setup stages share their count code; the schedule check's
tolerance is scaled at ff (0.129 ns on run 009), where 0.35 ns had let a row
1.0 ns off pass; a project check holds every SRAM input other than the
clocks to 0.15 ns, the specification's limit, since the macro is
characterized to 0.04 ns only and its timing beyond that is extrapolated
(run 009 would miss it on 15 address pins at up to 0.194 ns at ss); and the
bench now catches the second mutant draw's survivors at the idle count
before a direct coefficient read and at the saturation of RESTARTS.

Sign-off's register match passes, but not as a full proof: its note on run
009 says that 1,073 of 25,308 compare points rest on 20,000 random cycles.
They are 1,049 bits of the pipelined partial products (k1, k2 and k3, low,
mid and high) of every lane's filter and update multipliers, and 24 bits of
combiner.y_re and combiner.y_im, from combiner.y_im[10] on.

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

It runs the model's self-check, the four-state check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
(which fails on an unconstrained endpoint, an SDC name that matches nothing,
an illegal macro or an unconnected supply), the floorplan and scan check
script, and `signoff run --early` on the placed database. A clean-clone run
of `.ci/run` with an empty HOME at commit 4804cd0 took 16.5 min on this
machine (15 cores, the flow pinned at 4 threads) and passed, while two
layout runs shared the machine (run 012). At a9c2126 it took 25.8 min under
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
extraction, a setup stage, and the hold ECO), builds the hand-off views, runs
`signoff run signoff/rxeq.toml`, and then the project checks (floorplan, scan
shift through every chain, four-state, clock targets with capture order and
the skew schedule table, hold-buffer share, SRAM input transitions, and the
views against the layout). It fails where any of them fails. Every stage is keyed by the
content of its inputs and is redone only when they change. The flow runs 4
threads to placement and 8 from the clock tree on. In run 012, on this
machine alone, an empty build folder reached the end of placement in
7.4 min, the tree stage took 8.6 min (before the trial route was added),
global routing 7.9 min and detailed routing 55 min.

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

`make views` builds the GDS, the abstract LEF, the timing models of each mode
at ss, ff and tt, the netlists, the SPEF of each corner and the stand-alone
SDC of each mode and corner into build/rxeq/views; `make views-update` copies
the LEF, the models and the SDC into views/, which sign-off holds equal to the
rebuilt ones, and `make check-views` compares every view with the layout.
`python3 model/gen_cases.py` regenerates the test cases.

## Release

Release 1.1 is not built yet. It needs `make signoff` from an empty build
folder at a commit on main whose tree passes the clock check at global
routing and after extraction, then the views, the tables and the release
run. In run 012, `make signoff` at c054231 stopped at the clock check before
detailed routing (skew schedule), and one at a347f9b at the tree stage
(3.001 ns against 3.0 ns). A third, at 26e833e, was started and did not
finish within the run; its record says how far it got.

Release 1.0 is commit ff71b7b. `make signoff` gave SIGNOFF PASS at
7e68626, which differs from it only in records and documents, in run 009's
clone (its build folder seeded as section Running the checks says, no layout
stage rebuilt), and `signoff run signoff/rxeq.toml --release` passed its
release bars at ff71b7b on the same database (32 checks, 41 min, run 010).
It replaces f6393d0, which run 009 named. The release is not signed off, because the
core_clk insertion and skew still miss the specification at ss. The hand-off
views in views/ and the integration notes (doc/integration.rst) come from
run 009's final database.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model, case generator, model runs |
| tests/cases/ | generated test cases |
| constraints/ | SDC for the func and shift modes |
| flow/, Makefile | synthesis, scan, floorplan, power grid, placement, clock tree, routing, repair, ECO, finishing and view scripts |
| scripts/ | project checks and table generators |
| views/ | generated hand-off abstract, timing models and SDC |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and run records |
