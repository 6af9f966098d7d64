Bench, coverage and mutants on the RTL
======================================

We ran the eleven bench runs, coverage and the mutants of the sign-off command
on the RTL::

    signoff run signoff/rxeq.toml --only design,bench,coverage,mutants -j 3

The first landing of the bench had ten runs. Its mutant draw left two
survivors in ``rxeq_combiner``: the 16-bit saturation of y, which no case
reached, and bit 9 of the blind constant GAMMA. We added the model case
``overload`` (run ``test=overload``), which saturates y in both directions
on every pair, stays blind with GAMMA = 0x6A00 and writes LEAK, GAMMA and MU
during the stream.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Simulation time
     - Mutants (all)
     - Mutants (control)
     - Lines, branches
   * - ten runs
     - 10
     - 10.2 s
     - 28 of 30
     - 20 of 20
     - 100%, 99.57%
   * - with overload
     - 11
     - 12.0 s
     - 29 of 30
     - 20 of 20
     - 100%, 99.57%

The survivor left (mutant 30 of the default draw) inverts the output of the
register that holds GAMMA for a frame, and its hold path feeds the inverted
bit back, so the bit flips in every cycle while the register holds. The
register loads on pair 0's pass and each pair's error reads it 18 p + 1
cycles later, always an odd count at 4 lanes, so the error always sees the
right value. No input exposes it at 4 lanes, and the bench may not change
the parameter. We list it as a known survivor. A real error in bit 9 (the
value XORed where GAMMA is used, in a scratch copy) failed eight of the runs.

A second draw (``--seed 2``) caught 30 of 30 and 17 of 20 in control. Its
survivors were the idle count before a direct coefficient read (mutant 102),
a reset synchronizer that is no longer cleared (mutant 108) and the
saturation of RESTARTS at 65,535 (mutant 111). Tests for 102 and 111 follow.

The fault entries of the configuration plant two deliberate bugs: a
one-cycle delay of the error broadcast, which only the RTL's 9-cycle latency
assertion catches (it fired 4,800 times in run ``test=overload``), and one
wrong reference coefficient. ``signoff run --only faults`` caught both.

Reads after the last frame and RESTARTS saturation
--------------------------------------------------

Mutant 102 holds bit 1 of the sequencer's idle count at 1, so a direct
coefficient read goes out four cycles after the last frame command instead of
eight. It then meets the RAM three edges before the frame's last write-back
(pair 3, tap 71) has landed and returns the old word. No read had come in that
window, because during a stream a read takes the next filter read, and the
aimed reads of run ``test=axi`` land inside the stream. Run ``test=axi`` now
replays case ``short`` eight times after a CTRL.INIT, for 2 to 7 symbols, and
aims a read of pair 3 tap 71 at a chosen edge after that word's last filter
read: four at 1 or 2 edges after it, the others at 0, 3, 6 and 10. Each read
must return the word as written back after the last frame, which is the
model's trace value for the next frame. A read whose AR handshake misses its
edge fails the run, and so does a sweep with fewer than four reads in the
window. The sweep adds 0.13 ms of simulated time to the run.

Mutant 111 lets RESTARTS wrap from 65,535 to zero. The acceptance rules allow
at most one order break per symbol period, because a break leaves the core
waiting for the next position 0, and only a break at position 0 itself keeps
a symbol going. 65,536 breaks therefore take 65.5 ms at line rate with the
specified clocks. The new run ``test=restarts`` locks and then breaks the
order once a symbol in each way the interface lists: a wrong pair, a skipped
position, a position 0 that cuts a partial symbol and starts the next one,
and pair 2 at position 0 after a whole symbol. Every 2048th period carries a
whole symbol, which runs a frame. The bench counts breaks and whole symbols
with the acceptance rules of the interface specification and reads RESTARTS
and FRAMES, with the stream paused, at 4,096, 65,534, 65,535, 65,536, 65,537
and 65,600 breaks. A CTRL.INIT must then clear RESTARTS.

The run simulates 66 ms and takes 63 s in Verilator on this machine, 67 to
70 s in the coverage build and 74 to 76 s in the mutant build. The timed
processes that run in every cycle (the SRAM models' delays and the clocks)
set that pace, and a scratch copy of the bench without its axi_clk_out
monitor gained only 13%. That is longer than the whole bench may take, and
gate-level simulation repeats every bench run on both netlists. The run is
therefore an extra bench in the sign-off configuration, which coverage and
mutants run and a release does not count.

The new checks were seen to fail on the draw's own mutants 102 and 111 in the
``--seed 2`` run below, and on scratch copies of the RTL with the same
faults::

    ERROR coefficient read pair 3 tap 71 (AR edge 53343) returned 0x00000000, expected frame 2 0x00020000
    BENCH FAIL 5 errors in run axi
    ERROR RESTARTS at saturation, 65536 order breaks: read 0x01c = 0x00000000, expected 0x0000ffff
    BENCH FAIL 3 errors in run restarts

A scratch copy of the bench with the aim moved off by two edges failed on the
aim and window checks, and one whose break patterns may overshoot their goal
stopped at 65,535 breaks for a goal of 65,534.

Every run below is ``--only design,bench,coverage,mutants -j 3`` on the
unchanged RTL. Coverage stayed at 100% of lines and 99.57% of branches in
every run.

.. list-table::
   :header-rows: 1

   * - Draw
     - Tests
     - Mutants (all)
     - Mutants (control)
     - Mutants check
     - Whole run
   * - default
     - before
     - 29 of 30
     - 20 of 20
     - 347 s
     - 5.8 min
   * - default
     - with the new ones
     - 29 of 30
     - 20 of 20
     - 973 s
     - 16.2 min
   * - ``--seed 2``
     - before
     - 30 of 30
     - 17 of 20
     - 337 s
     - 5.6 min
   * - ``--seed 2``
     - with the new ones
     - 30 of 30
     - 19 of 20
     - 737 s
     - 12.3 min

The eleven bench runs simulate in 8.0 s (7.6 to 7.8 s before), since run
``test=axi`` grew from 0.87 s to 1.1 s. The rest of the rise comes from the
extra run. It is made twice without a mutant and once for each mutant that no
faster run catches: five in the second draw and eleven in the default one,
counting those later set aside or proved equivalent. CI runs these checks on
15 cores, where the mutants' restarts runs overlap, so we expect CI to take
about 4 to 5 min more than the 11 min of its last rehearsal. That estimate
was not measured.

Mutant 108 survives. It removes the clear from the second flop of the AFE
reset synchronizer only. The first flop still clears at once, so the
synchronized AFE reset falls at the next afe_clk edge instead of when
afe_rst_n falls, and rises on the same edge as before. At that edge the AFE
flops take one clock and are cleared in the same instant, before any core_clk
edge can see them, so no port shows a difference in a zero-delay simulation.
It would show only if afe_clk stopped around an AFE reset, a case that
neither specification describes, so no run stops afe_clk. Mutant 30 of the
default draw survives as described above. Because a release does not count
the extra bench, mutant 111 counts as caught only outside a release (control
at 18 of 20 with the design's own bench alone).
