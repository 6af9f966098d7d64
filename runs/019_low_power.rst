Run 019: the low-power revision's first build
=============================================

Run 019 is the first build of the low-power revision, ``rxeq_lp``, from
synthesis to its views in one ``make LEVEL=rxeq_lp all views`` at one
commit, 2b495f2, from an empty build folder. Its sign-off and the level's
project checks were to follow and did not run: the machine was replaced
while the final stage's reports, GDS and views were being written, and the
build folder went with it. It is a development run and the revision stays
unfinished. Every figure is at ss unless it says otherwise.

Machine and build
-----------------

One 15-core machine with 47 GB of memory, new for this run: no earlier
build folder was on it, and the build folder was an empty folder under
/var/cache. The revision's build started at 06:45 UTC on 28 December.
Beside it, on the same machine and at the same time, ``make all views``
rebuilt the base and then ``make LEVEL=eco eco-level`` the ECO level, both
from empty folders, and ``signoff run signoff/rxeq_eco.toml --only power
--out build/signoff/r12-power`` repeated run 018's power check on release
1.2's final database, for the tables below.

An earlier try of this build, at 2550d7f on a machine that has since been
replaced, ran to the repair stage and stopped there (section "The repair
stage's stop"). Its stages up to the sizing stage gave the same reports
as this run's, figure for figure; none of its databases is used here.

Stage times
-----------

From the build log's ``time STAGE N s, peak M kB`` lines, 4 threads to
placement and 6 from the tree on: synthesis 98 s (peak 1.0 GB), floorplan
19 s, global placement 101 s, placement 107 s (1.3 GB), the tree 977 s
(2.5 GB) and its hold step 70 s, global routing 404 s (2.7 GB), detailed
routing 4,837 s (6.8 GB; its first pass 2,606 s, slower than alone beside
the base's build), sizing 2,264 s (7.1 GB), repair 2,407 s (7.4 GB), setup
380 s (6.7 GB), hold ECO 955 s (7.0 GB) and the final stage 439 s
(5.9 GB). The electrical stage's line was not copied before the log was
lost; its figures below are from its report.

The levels against their earlier builds
---------------------------------------

The base's rebuild gave 6_final.odb with md5 53e8115b, release 1.1's, and
the ECO level's gave cdf0eb23, run 015's.

Placement
---------

Synthesis gave 88,828 cells with 12 clock gates (sdlclkp): release 1.2's
six, one error gate in each lane and the combiner's two. The revision's
floorplan check passed at 45% over the base's outline. The path classes of
the flow's timing report on the placed database (``reports/3_place_func.txt``,
setup at ss on the placer's estimate) are:

.. code-block:: text

   class        endpoints  worst ns  below 0 below .5  worst endpoint
   gate_enable         12     7.833        0        0  lane[2].mac.error_clock_gate.gate_cell/GATE
   scan                18     1.545        0        0  scan_out[6]
   decisions           44     5.413        0        0  dec_data[5]
   axi                370     7.086        0        0  cfg_blind_len[14]_reg/D
   sram_read          320     5.433        0        0  lane[1].mac.cap_x_update[5]_reg/D
   sram_write         404    10.382        0        0  lane[0].mac.coef_ram.macro/din0[8]
   multipliers       6423     3.794        0        0  lane[1].mac.update_multiply.c_diff[14]_reg/D
   broadcast         2091     4.954        0        0  combiner.frame_gamma[10]_reg/D
   afe              1089    11.780        0        0  afe_fifo.read_pointer_sync.stage[2]_reg/D
   other             7372     2.809        0        0  sequencer.symbol_count[4]_reg/D

The gate enables keep 7.8 ns after the gate's early clock: err_valid crosses
the inner corner, but it leaves its register at the start of the cycle.

Clock tree
----------

From the tree stage's report (``reports/4_cts.txt``, estimate at ss):

- The trunk (the port buffer's net) carries 329.6 fF with the 18 first-split
  buffers; two of them went to buf_16 on the latest branches, which took
  the latest flop from 3.163 to 3.087 ns, and eight balance rounds then
  gave 3.053 ns and a skew of 0.285 ns at global routing.
- The 12 gates stand at the second level. The lane-gated path serves 4,664
  flops with one gate (arrival mean 2.703 ns, latest 2.836 ns), 47 flops
  pass two gates, and 3,018 unscheduled flops are ungated (latest 2.823 ns).
- The leaves follow their loads: 324 clkbuf_16, 270 clkbuf_8, 97 clkbuf_4,
  185 clkbuf_2 and 30 buf_16 (the schedule groups' and lag chains'), against
  834 clkbuf_16 in release 1.2. The heaviest clock-pin net carries 77.2 fF
  (0 over 80 fF), and the worst clock-pin slew at ss on the estimate is
  146 ps.
- The global routing stage's clock check passed on its own extraction:
  insertion 3.037 ns and skew 0.311 ns over 7,729 unscheduled registers at
  ss, 1.203 and 0.151 ns at ff, worst scheduled offset +0.638 ns
  (history0), capture order met.

Global routing had no overflow; setup +0.542 ns at ss after its repair,
44 hold cells (0.06% of cell area).

The sizing stage
----------------

From ``reports/5_1_size.txt``: the routed database had 0.567 ns of setup.
The stage protected 2,633 cells (440 SRAM input drivers, 1,650 port cells,
1,386 in the clock network) and gave 24 far SRAM address drivers a buf_12
first (the farthest 133 um from its pin). The router's power recovery
picked 2,975 cells; 240 went back for slack under 0.667 ns and 962 for a
net over the slew or capacitance limit, which left 1,773 resized (668
inv_1 to clkinv_1, 262 sdfxtp_2 and 100 sdfxtp_4 to sdfxtp_1, 182
nand2_2 to nand2_1, 126 o21ai_1 to o21ai_0, and smaller groups), with
0.994 ns of setup through the worst of them. Cell area fell from 704,122
to 701,682 um2. Hold at ff was -0.015 ns before and after the new masters.
The stage rerouted 4,671 nets with no antenna left. On its candidate's
own extraction setup was +0.060 ns (init_done to a history RAM address
register, on nets whose slew was over before the stage; 0.976 ns through
the resized cells) and hold -0.127 ns at 74 endpoints, both for the
repair stage that follows. The SRAM input measurement on the candidate
passed: 0 of 1,212 pins over, worst 0.145 ns at ss (a coefficient RAM's
csb1), 0.086 ns at tt and 0.062 ns at ff.

The repair stage's stop
-----------------------

On the earlier try (2550d7f), the repair stage stopped in the router's
connectivity check (DRT-0206, "1 pin not visited") on four first-split
nets of the trunk. The route stage had taken the trunk's double rule off
ahead of its antenna rounds and kept the wide wires; the repair's
incremental routing then left those wires without guides that reach
every pin. The base's electrical stage met the same fault in runs 008 and
009 and routes the trunk again on the default rule; c05d0fc makes the
revision's repair stage do the same for the 18 trunk nets (the port
buffer's net and the first split's), and this run's repair stage reported
"trunk nets routed again on the default rule: 18".

The repair stage then added 74 cells and routed 2,895 nets again, leaving
one antenna net for the next stage. The electrical stage repaired 17 nets
and removed 132 diodes; after it no net was over its slew or capacitance
limit, no antenna net was left, and its own extraction gave +0.562 ns of
setup at ss and -0.325 ns of hold at ff, for the hold ECO. The setup stage
kept +0.562 ns. The hold ECO and the final stage ran, and their reports
were not read before the build folder was lost.

Sign-off
--------

Not run: the final database and its views were lost with the machine.

Power
-----

Release 1.2's power check, repeated on its rebuilt final database
(``signoff run signoff/rxeq_eco.toml --only power``, 295 s), gave
140.2 mW, as in run 018. The revision's power was not measured.

What each measure bought
------------------------

Not measured: no power figure of the revision exists.

The revision against release 1.2
---------------------------------

Not run: neither ``compare-rtl`` nor ``compare-pins`` ran on this build.

Layout
------

No picture: the final database was lost before its image was written.

What failed or went unchecked
-----------------------------

- Sign-off, every project check, the power goal of 130 mW and what each
  measure bought: none ran.
- The hold ECO's and the final stage's figures were not read.
- The scripted check of the sizing stage's power (``make size-power``) was
  seen to fail on a missing database only; it never ran on a revision's
  final database.
