# Sichuanite-RXEQ

Sichuanite-RXEQ is the upstream receive equalizer and FEXT canceller for the
four VDSL pairs of a quad-port cabinet transceiver. Each pair gets a 48-tap
T/2-spaced complex equalizer, 24 symbol-spaced FEXT taps on the other pairs'
decisions, a 256-QAM slicer and a delayed-LMS update with dithered rounding.
Four MAC lanes, each with a coefficient RAM and a history RAM
(sky130_sram_1kbyte_1rw1r_32x256_8), run all 288 taps of a symbol in 72
cycles of a 75 MHz core clock. The block is one flat L-shaped level, `rxeq`, in
sky130hd, with an AXI4-Lite slave for control and coefficient read-back.

<img src="doc/rxeq_layout.png" width="320" alt="Routed rxeq, run 007">

The block is **not signed off**. One `make signoff` from a clean checkout
(run 007) built every stage to GDS and ran the full sign-off. Setup, hold,
LVS, IR drop, crossings, equivalence and the netlist benches pass; antennas
(6 nets), slew and capacitance at ss, port buffers, clock-pin slew at
typical and the register match against the RTL do not, and each stands in
`signoff/pending`. A second sign-off run on the same database with the
renewed pending list gave `SIGNOFF OPEN`: 26 checks passed, and rtl,
antenna, clocks and electrical are open. Its figures are recorded in
runs/signoff.csv.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (core cycles per symbol, four pairs) | at most 72 | 72; mean symbol interval 75.0 at 1.0 Mbaud | bench test=workload, run 007 |
| Bit-exact decisions and coefficients against the model | all cases | 15 of 15 bench items pass on the RTL; the bench passes on the synthesized and final netlists | run 007 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20; the survivor is invisible at 4 lanes | run 007, runs/bench_mutants.rst |
| Coverage | 90% of lines and branches | 100% of lines, 99.57% of branches (CI runs it) | run 007 |
| Instances at first synthesis | nearest 40,000 with LANES 4 or 5 | 83,827 at 4 lanes, 97,986 at 5; LANES = 4 | run 001 |
| Starting utilization over the L | 45% | 44.95% at floorplan | run 007 |
| 256-QAM convergence with dithered rounding | MSE at or below -38 dB | -40.2 to -43.2 dB on all pairs | runs/model_convergence.rst |
| Setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +0.316 ns func, +9.050 ns shift at 40 ns (sign-off) | run 007 |
| Hold at ff_n40C_1v95 and ss | slack >= 0 | +0.026 ns ff, +0.022 ns ss func; +0.038 ns ff shift (sign-off) | run 007 |
| core_clk insertion at unscheduled flops | 3.5 ns at ss and ff | 4.002 ns at ss (mean 3.660 ns), 1.503 ns at ff; missed at ss in two attempts (4.46 ns in run 004) | run 007 |
| Skew among unscheduled flops | 0.7 ns | 0.749 ns at ss, 0.284 ns at ff | run 007 |
| Scheduled offsets | within 2.0 ns | worst +0.818 ns (a lagged SRAM clock pin); 7 of 28 schedule arrivals more than 0.15 ns off their intended value | run 007 |
| Capture order (R5) | capture flop + hold + 50 ps before its macro, both corners | met at both corners; tightest margin +0.018 ns at ff, +0.275 ns at ss | run 007 |
| Clock-pin slew at typical (sign-off) | 150 ps | 856.5 ps; 7,594 of 8,259 pins over | run 007 |
| Hold-buffer area | under 8% of standard-cell area | 0.29% (201 cells, 2,007 um2 of 686,096 um2) | run 007 |
| Routing | no overflow, no DRC | no overflow; 0 router violations; KLayout DRC 0 violations (density not checked); LVS clean | run 007 |
| Antennas | none | 6 nets | run 007 |
| Slew and capacitance (Liberty, SDC 1.5 ns) | none over | 800 pins over slew and 88 over capacitance at ss | run 007 |
| Static IR drop | 3% per rail | 0.39% (7.0 mV) on the worse rail, fed at 96 strap ends a rail | run 007 |
| Power at the workload | (reported) | 128.7 mW, of which 48.0 mW in the SRAMs and 16.7 mW in the clock | run 007 |

The size is off the plan's estimate: the delay-driven mapping at ss gives
about 84,000 instances for the planned cell area of about 0.53 mm2, so the
planned size is corrected to that figure (run 001).

## Closed and open

Closed: the specification and interface (doc/), the review table, the
bit-exact model with its cases, the RTL, the testbench, constraints for both
modes, and the flow from synthesis to GDS with scan, the clock tree and its
skew schedule (flow/skew_schedule.csv), routing, the hold ECO and the
project checks. The RTL is frozen (specification, section RTL freeze); a
later RTL change needs a reason from a report, a review or a failing test.
Open items are listed in `signoff/pending`, one row each.

The SDC sets no clock-path slew limit, so the project has no clock-pin slew
script of its own; sign-off's clock-pin slew check at typical stands.

## Tools

`signoff` (the project's sign-off command) is required, with Yosys
(read_slang built in), OpenROAD, Verilator 5, Icarus Verilog, Python 3 with
NumPy and the sky130A PDK with sky130_sram_macros at `$PDK_ROOT`.

## Running the checks

The test command is

    make ci

It runs the model's self-check, the four-state check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
(which fails on an unconstrained endpoint, an SDC name that matches nothing,
an illegal macro or an unconnected supply), the floorplan and scan check
script, and `signoff run --early` on the placed database. On this machine
(15 cores; the flow pinned at 4 threads) it took 14.2 and 18.2 minutes in two
clean-clone runs, the second beside other jobs.

`make signoff` rebuilds every stage from the committed files into build/rxeq,
runs `signoff run signoff/rxeq.toml`, and then the project checks (floorplan,
scan shift through every chain, four-state, clock targets with capture order
and the skew schedule table, hold-buffer share). It fails where any of them
fails. In run 007 it took 2 h 53 min (two invocations: the first stopped at a missing build order, fixed in b8bbb71; runs/007_make_signoff.rst) on 4 threads to placement and 8
from the clock tree on. `make views` writes the abstract LEF and a timing
model for each corner from the final database. `python3
model/gen_cases.py` regenerates the test cases.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model, case generator, model runs |
| tests/cases/ | generated test cases |
| constraints/ | SDC for the func and shift modes |
| flow/, Makefile | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and finishing scripts |
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and run records |
