Sichuanite-RXEQ specification
=============================

Sichuanite-RXEQ is the upstream receive equalizer and FEXT canceller for the
four VDSL pairs of a quad-port cabinet transceiver. The pairs share one binder
and are loop-timed to the transmit clock, so their symbols arrive together at
1.0 Mbaud. For every symbol and pair the block runs a 48-tap T/2-spaced complex
equalizer, 24 symbol-spaced FEXT taps on the other three pairs' decisions, a
256-QAM slicer and a delayed-LMS update of all 72 coefficients. Four MAC lanes
share the work, so the core runs 288 complex taps per symbol in 72 cycles of
core_clk (75 MHz), a capacity of 1.042 Mbaud.

The block is one flat level, ``rxeq``, in sky130hd. Ports, registers and the
behaviour seen at them are given in the interface specification (document
"Sichuanite-RXEQ interface"). This document gives the plan behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Copies
   * - ``rxeq_lane``
     - filter multiply, accumulator, delayed-LMS update with dither and
       leakage, coefficient write-back, error and decision registers, its
       two RAMs
     - ``LANES``
   * - ``rxeq_cmul3``
     - pipelined complex multiply with three real products
     - 2 per lane
   * - ``rxeq_sequencer``
     - frame schedule, RAM addresses, sample acceptance and history
       pointers, init sequence, coefficient read-back
     - 1
   * - ``rxeq_combiner``
     - lane sum per pair, slicer, blind and decision-directed error, decision
       output
     - 1
   * - ``rxeq_afe_fifo``
     - AFE capture, T/2 phase lock and sample position, 16-entry
       asynchronous FIFO
     - 1
   * - ``rxeq_axi_slave``, ``rxeq_regs``
     - AXI4-Lite slave and register bank
     - 1
   * - ``rxeq_clock_unit``
     - axi_clk divider and gate, reset synchronizers, cross-reset
       synchronizers
     - 1
   * - wrappers
     - ``rxeq_sram`` (sky130_sram_1kbyte_1rw1r_32x256_8), ``rxeq_clock_gate``
       (sky130_fd_sc_hd__sdlclkp), ``rxeq_sync``, ``rxeq_reset_sync``
     -

``LANES`` is the sizing parameter (4 or 5). A pair block is
B = ceil(72 / LANES) cycles and a frame is four blocks: 72 cycles at 4 lanes
and 60 at 5. Lane j owns taps j, j + LANES, j + 2 LANES, and so on. At row r of
a pair block it works on tap t = j + LANES r, and a row with t of 72 or more is
idle. Taps 0 to 47 are FSE taps and 48 to 71 are FEXT taps, so every lane
reads its FSE taps first and its FEXT taps last. The rest of this document
assumes 4 lanes (B = 18).

Numeric formats
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - sample x (I and Q)
     - 12-bit two's complement, Q1.11
   * - coefficient c (I and Q)
     - 16-bit two's complement, Q2.14, RAM word {I[15:0], Q[15:0]}
   * - history word
     - {8'b0, I[11:0], Q[11:0]}
   * - tap product
     - exact complex product, units of 2^-25, then floor to 2^-14
   * - lane sum
     - 24-bit two's complement, units of 2^-14, exact
   * - equalizer output y
     - 16-bit Q2.14, sum of the four lane sums saturated to
       [-32768, 32767]
   * - decision index
     - 4-bit two's complement per dimension, -8 to 7
   * - decision as a tap input
     - 12-bit Q1.11 value (2 d + 1) * 64
   * - error e
     - 16-bit Q2.14, saturated to [-32767, 32767]
   * - dither
     - 16 bits per dimension from the lane's LFSR

Filter
~~~~~~

For a tap with input x and coefficient c the lane forms the exact complex
product P = x c with three real products::

    k1 = c_re (x_re + x_im)
    k2 = x_re (c_im - c_re)
    k3 = x_im (c_re + c_im)
    P_re = k1 - k3
    P_im = k1 + k2

and adds floor(P / 2^11) (arithmetic shift, I and Q separately) into its
accumulator. The combiner adds the four lane sums of a pair and saturates the
result to 16 bits, giving y in Q2.14. Because every product is floored before
the sum and the sums are exact, the order of the taps does not change y.

Slicer and error
~~~~~~~~~~~~~~~~

The slicer is the 256-QAM grid with points (2 d + 1) / 32 in each dimension::

    d = clamp(floor(y / 1024), -8, 7)
    y_hat = (2 d + 1) * 512

In decision-directed mode the error is e = y - y_hat. In blind mode it is the
reduced-constellation error e = y - G sgn(y), with sgn(0) = +1 and G the
GAMMA register (signed Q2.14, default 5440, which is E[a^2] / E[\|a\|] of the
256-QAM grid). Both are computed per dimension and saturated to [-32767, 32767], so
that -e fits in 16 bits. The decision index pair {d_I, d_Q} is sent to the
decision port and broadcast to the lanes in both modes.

Coefficient update
~~~~~~~~~~~~~~~~~~

The update is delayed LMS with one symbol of delay. In frame m the lane reads
each coefficient c once, uses it for the filter as read, and writes back::

    U       = -e_p(m-1) * conj(x_k(m-1))         exact, units of 2^-25
    v       = floor(U / 2^f)                      f = MU field of the mode
    l       = trunc(c / 2^g)                      leakage, rounded toward zero; 0 when LEAK.EN = 0
    delta   = floor((v - l + r) / 2^16)           r = 16-bit dither, 0 to 65535
    c_new   = sat16(c + delta)

per dimension, where x_k(m-1) is the input that tap k used in frame m-1 and
e_p(m-1) the error of the same pair in frame m-1. The step size is
mu = 2^-(5 + f) and the leakage factor 2^-(16 + g), f and g being register
fields. U is the negative gradient of the squared error, since e = y - y_hat
and y is the sum of x c. With U in units of 2^-25, v carries 16 bits below the
coefficient's LSB, and adding a dither uniform over those 16 bits makes the expected delta exactly v / 2^16 - l /
2^16, so updates far below one LSB still move the coefficient on average.
Leakage rounds toward zero so that it pulls positive and negative coefficients
alike; it restrains tap combinations that the signal does not excite, which
would otherwise drift under the dither.

The lane forms x conj(e) with the three-product multiply (the conjugate of e
fits because e is saturated symmetrically) and negates its real part, which
gives U. Frame 0 after init writes back every tap as well: its error is zero,
but leakage and dither apply and the LFSRs advance.

Dither
~~~~~~

Each lane has a 32-bit Fibonacci LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1. One step is::

    fb = s[31] ^ s[21] ^ s[1] ^ s[0]
    s  = {s[30:0], fb}

Before each write-back of an update the lane advances 32 steps and uses
r_re = s[15:0] and r_im = s[31:16] of the new state. The LFSR advances only
when a write-back is made, in the order of the lane's rows within a frame
(pair 0 to 3, row 0 upwards). It is loaded with its seed at every init:

.. list-table::
   :header-rows: 1

   * - Lane
     - Seed
   * - 0
     - 32'h1D872B41
   * - 1
     - 32'h7A3C9E05
   * - 2
     - 32'hC4F16A93
   * - 3
     - 32'h5B2ED178
   * - 4
     - 32'h9E6D34C7

FEXT taps
~~~~~~~~~

FEXT tap t (48 to 71) of pair p has f = t - 48, source s = f div 8 and delay
index i = f mod 8. The source pair q is the s-th of the other three pairs in
increasing order. Pair q's decision of frame m reaches the lanes during
frame m at cycle 18 q + 26, and pair p reads its FEXT taps at cycles 18 p + 12
to 18 p + 17, so in frame m pair p has already seen the current decision of
every pair processed before it. The tap's delay is therefore i for q < p and
i + 1 for q > p, and its input is d_q(m - delay) as a Q1.11 value. The update
uses the next older decision, d_q(m - delay - 1). Each lane keeps ten
decisions per pair in flip-flops. Pair 0 cannot cancel the cursor FEXT of
pairs 1 to 3.

At 5 lanes (B = 15) a pair's decision reaches the lanes at 15 q + 23 and the
first FEXT read of pair q + 1 is at 15 (q + 1) + 9 at the earliest (lane 3,
tap 48), which leaves one cycle of margin.

Initial state
~~~~~~~~~~~~~

Init writes every word of both RAMs of every lane. A coefficient word is
{16'd16384, 16'd0} (1.0) for the FSE centre tap t = 24 of every pair and zero
otherwise. History words are zero. Init also clears the error registers and
the decision histories (to index 0 in both dimensions, which is the value 64 +
64 j as a tap input), loads the LFSR seeds, clears the frame counter and the
history pointers, and returns the mode to blind. Init takes 256 cycles.

Mode, step and freeze per frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mode, the MU, GAMMA and LEAK settings and the freeze bit are sampled
when a frame starts and hold for that whole frame. Frame m (counted from 0 after
init) is decision-directed when CTRL.FORCE_DD is set or when m is
BLIND_LEN or more (this part is sticky until the next init). The error of frame
m is formed in frame m's mode, and the update in frame m uses frame m's MU
field. A frozen frame makes no write-back and does not advance the LFSRs. The
errors and decisions of a frozen frame are still formed and used as usual.

Frame schedule
--------------

A frame is 72 cycles: four pair blocks of 18, pair 0 first. Edge 0 of a frame
is the core_clk edge that clocks its first coefficient address into the RAMs,
and row r of pair p is read at edge 18 p + r.

A frame starts when the previous one has issued its last read, the eight
samples of its symbol are in the history RAMs, init is not running and no
direct coefficient read takes this cycle. At line rate a symbol lasts 75
cycles, so the engine waits about three cycles per symbol. Frames can run back
to back, every 72 cycles.

Stage budget from a pass's last coefficient read to its error at the update
multipliers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - coefficient and sample addresses clocked into the RAMs
   * - 1
     - read data registered at the macro pins
   * - 2
     - pre-adds of the three-product multiply
   * - 3, 4
     - multiply, two stages
   * - 5
     - post-adds and accumulate; the accumulator is the lane's output register
   * - 6
     - lane sums registered at the combiner, at the inner corner of the L
   * - 7
     - four-lane sum and saturation
   * - 8
     - slice, error and decision registered, sent toward the lanes and the port
   * - 9
     - error and decision registered at each lane; decision port registers

So pair p's decision is on the decision port in the cycle after edge
18 p + 26 of its frame, and its error and decision are in every lane's
registers from the same edge. Pair 3's decision, at edge 80, is first read
in the next frame by pair 0's tap 64 (row 16), at edge 72 + 16 = 88, eight
cycles later. The four cycles of margin in section "Budgets" belong to pair
1's first FEXT read of pair 0's decision, at edge 18 + 12 = 30 against edge
26.

Samples and history
-------------------

Each lane's history RAM holds the T/2 samples of all four pairs, 64 words per
pair at address 64 p + (n mod 64), where n is the pair's sample index. Symbol
m (the m-th symbol accepted after init) has the samples 2 m (first T/2
instant) and 2 m + 1 (second). Frame m reads x(2 m + 1 - k) for FSE tap k
(0 to 47) and, for the update, x(2 m - 1 - k). A frame therefore reads 50
samples, 2 m - 48 to 2 m + 1, while the next symbol writes 2 m + 2 and
2 m + 3, so 52 of the 64 words are live. The sequencer keeps at most two
complete symbols ahead of the running frame, which stays well inside the
buffer.

New samples are written on history port 0 in every cycle in which that port is
free: every FEXT row of a running frame and every cycle between frames. At 4
lanes that is 24 cycles per frame plus the gap, against 8 samples per symbol.
Every lane's history RAM takes the same sample in the same cycle.

Sample order and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AFE sends one sample per afe_clk cycle, pairs 0, 1, 2 and 3 at each T/2
instant, so eight afe_clk cycles make one symbol. A cycle with afe_valid low
is a lost sample.

The AFE side counts afe_clk cycles modulo 8 from the release of its reset,
undisturbed by anything in the sample stream. It locks on the first valid
pair-0 sample that follows a valid pair-3 sample in the previous cycle, and
that sample's count becomes the lock phase. From then on every valid sample
enters the FIFO with its position, (count - lock phase) mod 8. Samples before
the lock are discarded. The lock holds until the next afe_rst_n.

The core side accepts a symbol only as positions 0 to 7 in order, each with
the pair index equal to its position mod 4. After init, and after each
restart, it waits for a position-0 sample with pair index 0 and counts nothing
while it waits. Once a symbol has begun, a sample that breaks this order (a wrong pair index, or a position that
does not follow the previous accepted one) drops the partial symbol and
increments RESTARTS. So does a sample other than position 0 with pair 0 where
a new symbol is expected after a complete one. A breaking sample that is itself
position 0 with pair 0 starts the next symbol at once. The
history pointers then stay at the last whole symbol, and writing restarts at
the next position-0 sample with pair index 0. Because positions come from the
free-running count, a restart always falls on the original T/2 phase, so a lost
or swapped sample costs at most the symbols it touches and never shifts the
equalizer by half a symbol.

While init runs, the core side reads and discards FIFO words.

Memories
--------

Each lane owns two sky130_sram_1kbyte_1rw1r_32x256_8 macros behind
``rxeq_sram``. Port 0 is read/write and port 1 read-only. Read data appears
after the falling edge and is registered at the next rising edge by capture
flops placed at the macro's pins.

.. list-table::
   :header-rows: 1

   * - RAM
     - Contents
     - Port 1 (read)
     - Port 0 (read/write)
   * - coefficient
     - 72 words, address 18 p + r
     - filter read, every row of a frame
     - write-back of the same address a few cycles later; init; direct
       read-back is on port 1
   * - history
     - four 64-word circular buffers
     - filter sample x(2 m + 1 - k) on FSE rows
     - update sample x(2 m - 1 - k) on FSE rows; new samples in free cycles;
       init

A coefficient word is written back before the next frame reads it, so the two
ports never meet on one word. A direct coefficient read on port 1 is issued
only when the engine and the write-back pipeline have been idle for longer than
the write-back latency, and a frame start is held off for that cycle.

SRAM input transitions
~~~~~~~~~~~~~~~~~~~~~~

The macro's view is characterized up to 0.04 ns of input transition and
limits its address and mask pins to that, which no cell meets. Every SRAM
input other than the clocks (address, mask, data, chip select and write
enable) is therefore held to 0.15 ns at ss, tt and ff, measured between 10%
and 90% of the swing as the view measures it. The cells' views measure
between 20% and 80%, so the same edge counts a third more at the macro's
pin. The clock pins keep the clock tree's slew limit.

The limit comes from what the buffer beside each pin drives. Every SRAM input
has a buf_4 placed 12 um off the macro's edge, which drives the 6.9 fF pin and
up to about 20 um of wire (16 um is the median in run 009), 11 fF in all at
0.2 fF/um of extracted wire. From the kit's ss Liberty a buf_4 gives 0.076 ns
(20% to 80%) into 11 fF with an input edge of up to 0.22 ns, and 0.106 ns with
one at the design's 1.5 ns limit. That is 0.101 and 0.141 ns at the macro's
pin, so a buf_4 beside its pin meets 0.15 ns whatever its input. A buffer
100 um away (30 fF) does not. The pins that face the channel between a lane's
two RAMs (addr1[0] to addr1[3] and csb1 of port 1) have no row beside them,
so their buf_4 is legalized to the nearest row, 92 to 113 um from the pin.
On run 012's build C a buf_4 there gave up to 0.167 ns at ss on the routed
database, and the repair stage, holding the pins to 0.15 ns, strung clkbuf_1
repeaters at the row's end that made it worse (0.45 to 0.83 ns on build B).
The repair stage therefore sizes every buffer that drives an SRAM input from
more than 50 um to a buf_12 before it repairs: on build C's routed database
that sized 24 drivers, and every SRAM input then read at most 0.136 ns at ss.
On run 013's final database (release 1.1) the SRAM transition check passes
at every corner, at up to 0.126 ns at ss.

The limit also bounds how far the macro's tables are extrapolated. Its setup,
hold and clock-to-output tables stop at 0.04 ns of transition at both the
data and the clock pin, and they are flat, so the timer carries the last
values (0.103 ns setup, -0.056 ns hold) to any slower edge. The macro's setup,
hold and clock-to-output times beyond 0.04 ns are thus extrapolated, and every
timing figure at the macro's pins is an estimate. A real register moves with
its data edge. We take the kit's dfxtp_1 as a stand-in for the macro's input
registers. At tt its setup time grows by up to 0.44 ns and its hold time falls
by up to 0.42 ns for each ns of data transition (20% to 80%), which is 0.33 ns
for each ns measured between 10% and 90%. At 0.15 ns the error is at most
0.33 x (0.15 - 0.04) = 0.036 ns, inside the 50 ps hold uncertainty, and the
setup paths into the macros keep several ns of slack (section "Clock tree and
skew schedule").

The SRAM transition check holds the limit on the final database with
sign-off's extracted parasitics, one corner a session. The SDC cannot carry
it, because OpenSTA's set_max_transition takes no pins. The flow reads the
macro's view with 0.15 ns in place of the 0.04 ns on the address and mask
pins, so its repair holds those pins to the limit. The data, chip select and
write enable pins have no limit in the view and rely on the buf_4 beside
each pin, and sign-off's electrical check holds every SRAM input to the
design's 1.5 ns only. Run 009 misses the limit at ss on 15 address pins (addr1[1] to addr1[3]
of seven macros), whose buf_4 sits 92 to 111 um from the pin, at up to
0.194 ns. At tt and ff every pin meets it (0.114 and 0.081 ns at worst).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - core_clk
     - port, chip PLL
     - 13.333 ns
     - lanes, sequencer, combiner, FIFO read side, clock unit
   * - axi_clk
     - core_clk through ``rxeq_clock_gate``, enabled every other cycle
     - 26.666 ns
     - AXI slave and register bank; forwarded on axi_clk_out
   * - afe_clk
     - port, line VCXO
     - 125 ns
     - AFE capture and FIFO write side; asynchronous to both

axi_clk is edge-aligned with core_clk and timed as synchronous with it.

Resets
------

core_rst_n resets the core and axi domains and afe_rst_n the afe domain. Each
is asserted asynchronously in its own domain and released through
``rxeq_reset_sync``. Neither reset clears a flip-flop of the other domain
asynchronously. Each domain takes the other's reset through a two-flop
synchronizer, assertion included, and uses it as a synchronous flush: the core
side then holds its FIFO read pointer at zero and reads nothing, and the AFE
side holds its write pointer at zero and writes nothing. The Gray pointers
cross through three flops, one more than the reset, so the flush always acts
before a pointer torn by the other side's reset is seen.

The axi_clk divider is not reset asynchronously. A two-flop synchronizer of
core_rst_n clears it for one cycle when it sees the reset fall and again when
it sees it rise, and it runs in between, so axi_clk_out keeps running during
a core reset and has a fixed phase after it.

A core reset starts init. An AFE reset starts it once, on the first core_clk
edge at which the core side sees it, however long afe_rst_n stays low, so init
ends and the register interface answers while the AFE is still held in reset.
An AFE reset also clears the AFE side's lock, so the equalizer starts blind
again on the new phase. The minimum lengths and the state after each reset are in the interface
specification.

Test modes
----------

Every flip-flop is a scan flop, in nine chains: chains 0 to 7 on core_clk (core
and axi registers) and chain 8 on afe_clk. In shift mode (test_mode = 1,
scan_en = 1, 25 MHz) the axi_clk gate is held open, the reset synchronizers
pass core_rst_n and afe_rst_n straight through and both resets are held
inactive, so shifting never resets a chain. No chain crosses a clock domain or
ends on a synchronizer's first stage. The scan ports stand in the RTL with
scan_out tied low, and the flow stitches the chains after global placement.
The core flops are dealt to chains 0 to 7 by their bearing from the scan
ports on the south edge, in equal numbers with the remainder in chain 7, so
that each chain covers a sector that reaches its ports. Each chain runs from
scan_in over a short path through its sector to a tail flop near scan_out,
which drives at most two other pins. The capture flops of each skew schedule
group run unbroken in one chain, so a group's offset would step the shift
clock only where the chain enters and leaves the group. No lockup latch is
needed while every offset is 0, but a group given a late offset would need
one ahead of its first flop.

Functional clock gates are ``rxeq_clock_gate`` instances with their test enable
on scan_en: the update datapath of each lane, enabled while an update is in
flight, and the register bank, enabled on a write.
The axi_clk gate has its test enable on test_mode.

Size
----

The first synthesis (run 001) maps the RTL for delay at
ss_100C_1v60. It gives 83,827 instances (7,539 flops) at 4 lanes and 97,986
at 5, so ``LANES`` is 4, the nearer to the plan's estimate of 40,000. The
estimate counted instances of an area-oriented mapping; the delay-driven
mapping covers about the planned 0.53 mm2 of cells with many small gates
(nand2 and inverters are 45% of the instances). We therefore take about
84,000 instances as the planned size. After scan replacement the standard
cells cover 0.622 mm2 (run 003).

Floorplan
---------

The die is an L: the bounding box is a square with its north-east quarter,
the notch, left free for the AFE, which abuts the converters. The L's core
holds cells, taps and macros at 45% utilization (areas from run 003). The
outline was fixed at RTL freeze, and the floorplan reports the utilization
that it gives the current netlist (45.03% in run 008, whose netlist keeps
each lane's copy of the broadcast registers):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - standard cells after scan
     - 0.622
   * - taps (one per 28 um of row)
     - 0.054
   * - eight SRAMs (479.78 x 397.5 um each)
     - 1.526
   * - sum
     - 2.202
   * - L core at 45%
     - 4.897

With a 10 um die margin the square is 2582 x 2584 um and each quarter about
1291 um. A lane row is two macros and a 40 um channel, 1000 um wide, and two
rows with their 60 um spacing and 40 um edge margins need 935 um of height,
so each arm holds its two lane rows with about 200 um to spare for the
datapath strips.

- West arm, north quarter: lanes 0 (north) and 1. South arm, east quarter:
  lanes 2 (along the notch's south edge) and 3 (along the south edge). Rows
  are pushed away from the inner corner so that the strips between them and
  the corner quarter hold the lane logic.
- The corner (south-west quarter) holds the sequencer, the combiner and the
  FIFO read side toward the inner corner, the decision registers at the west
  edge, the AXI slave and register bank at the south edge and the clock unit
  at the core_clk pin.
- A lane row is its coefficient RAM and its history RAM with their east sides
  facing across the 40 um channel (R0 and MY in the south arm). In the west
  arm the rows are flipped (MX and R180) so that the filter strip on the
  dout1 side faces south toward the corner. Only R0, MX, MY and R180 are used,
  because the data pins lie on met4 along the long sides.
- Every macro keeps 40 um to the core edge and 60 um to another row, and its
  top edge lies 1.1 um above a multiple of 6.9 um, and the block routed with
  no violation in that placement (run 007). Rows stop 10 um short of a macro, and soft blockages
  keep the channels free of unrelated logic.
- Address and control registers of each RAM sit beside its pin groups,
  because those pins carry a 0.04 ns transition limit that no cell meets.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - afe_clk, afe_rst_n, afe_valid, afe_pair, afe_q
     - notch's south edge, from the inner corner eastward
   * - afe_i
     - notch's west edge, from the inner corner northward
   * - dec_valid, dec_pair, dec_data
     - west edge of the corner quarter
   * - core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
     - south edge, near the inner-corner column
   * - axi_clk_out, s_axi_*
     - south edge, west of the clock and test pins

Power grid
~~~~~~~~~~

met1 rails follow the rows. Straps of 1.6 um on a 40 um pitch run on met4
(vertical) and met5 (horizontal) over the whole L, and the met5 straps cross
the macros and join their met4 supply rings (vccd1 and vssd1). Signals route
on met1 to met5. The supplies are fed at the met5 straps' ends on the L's outer
edges, and IR drop is judged with those feed points. Each macro is taken at 6
mW in total at the workload. The sign-off's power analysis already counts
2.921 mW for each macro there: 2.877 mW of clock-pin energy (9.59 pJ on each
edge of clk0 and clk1, four edges per cycle), 0.03 to 0.04 mW of switching on
the read data outputs and 0.01 mW of leakage. The power setting therefore adds
6 - 2.921 = 3.079 mW to each macro, which puts the eight at 48.0 mW together.
The figures come from the sign-off's power check on a copy of the run 005
database and rest on the macro's typical view alone.

Clock tree and skew schedule
----------------------------

One core_clk tree starts at the south-edge pin and reaches every flop
through six stages: the port buffer (the root), the first split, a second
level, a third level, a tap and a leaf. Flops outside the skew schedule see
at most 3.5 ns of insertion delay at ss, to match the deframer, and 0.7 ns
of skew. axi_clk branches off through its gate in the clock unit and is
forwarded on axi_clk_out. afe_clk has its own small tree from the notch,
built by the stock builder.

The tree is built by the flow's own script from the placed flops, from the
leaves up. Each level groups the nodes below it: a set whose net would be
over the level's load limit is cut into as many groups as its load is
limits, at weighted medians along the longer side, and a group still over
the limit is cut again. Each group's buffer stands at the mean of its
group. Where the mean falls on a macro or off the rows, legalisation would
move the buffer to the nearest free row, which can be the macro's far side;
above the leaves the buffer goes instead to the nearest row in one of the
four directions, whichever keeps its own net and the wire back towards the
flops' median shortest. A net's load is its pins plus 0.151 fF/um of wire, the flow's clock
wire estimate, over a Steiner length from the pins' half perimeter. The
partition aims at 90% of each limit, since the estimate can fall short of
the placed one, and a net still over its limit after placement is cut in
two by a copy of its driver.

The first split's buffers stand together at the median of the second level,
where the trunk from the pin ends. The trunk is seen by every flop, so it
carries one stem of about 1.2 mm and the pins of the first split, and each
first-split net carries its own sector of the L. A far sector whose net is
over its limit even so has its second-level buffer moved back along the
branch, so that the two levels share the distance.

A functional clock gate (sdlclkp_4) is weak, so it drives only clkbuf_16
buffers beside it, at most 0.05 pF, which serve as the third level of its
subtree. Each lane's update gate and the axi_clk gate stand at the second
level, each on a first-split buffer of its own whose light net pays back
the gate's slower stage. The register bank's gate stands in a tap's place
under the axi_clk gate, so the bank's flops pass both gates in six stages.
No gate is cloned, because axi_clk and axi_clk_out are defined on the one
divider gate (design review, R22). The port buffer of axi_clk_out hangs on
a tap's net among the AXI flops' leaves, so that axi_clk_out leaves with
their clock.

The stage table below gives each level at its load limit, with the delay
and output slew from the kit's ss Liberty, stage by stage from the root
(wire resistance not included). The sinks are 7,726 unscheduled flops
(5,097 ungated, 2,582 behind the four lane gates and 47 behind both the
axi_clk and the bank gate), the capture flops of the twelve schedule
groups, the 16 SRAM clock pins and the gates. A leaf holds at most 16 flops
within 100 um and 0.08 pF, which keeps the clock pins under 150 ps of slew
at typical. The lane logic packs 16 flops into that span, the sparse arms
fewer, so there are about 850 leaves.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell, ungated
     - Load limit
     - Count
     - Ungated path
     - Lane gated path
     - Bank path
   * - root and trunk
     - buf_16
     - 0.40 pF
     - 1
     - 0.27 pF, 0.46 ns
     - same
     - same
   * - first split
     - clkbuf_16 (buf_12 above a gate)
     - 0.30 pF
     - about 17
     - 0.30 pF, 0.68 ns
     - 0.15 pF, 0.47 ns
     - 0.15 pF, 0.47 ns
   * - second level
     - buf_16, or the gate
     - 0.20 pF, a gate 0.05 pF
     - about 20 and 5 gates
     - 0.20 pF, 0.52 ns
     - lane gate, 0.05 pF, 0.53 ns
     - axi_clk gate, 0.02 pF, 0.43 ns
   * - third level
     - buf_16, clkbuf_16 beside a gate
     - 0.12 pF
     - about 70
     - 0.12 pF, 0.38 ns
     - 0.12 pF, 0.42 ns
     - 0.12 pF, 0.37 ns
   * - tap
     - buf_12
     - 0.12 pF
     - about 180
     - 0.12 pF, 0.36 ns
     - 0.12 pF, 0.36 ns
     - bank gate, 0.05 pF, 0.51 ns
   * - leaf
     - clkbuf_16
     - 0.08 pF
     - about 850
     - 0.08 pF, 0.37 ns
     - 0.08 pF, 0.37 ns
     - 0.05 pF, 0.35 ns
   * - arrival at the flops
     -
     -
     -
     - 2.77 ns
     - 2.61 ns
     - 2.58 ns

The trunk's load is mostly the first split's input pins: about 17 buf_16
(13.3 fF each at ss) would put 0.23 pF of pins on 0.14 pF of stem, and the
root's output slew of 0.57 ns would slow every first-split buffer. The
first split is therefore clkbuf_16 (7.5 fF), which puts the trunk at
0.27 pF, and costs 0.03 ns on its own sector against the 0.10 ns gained at
the root and in its slew. Where a sector carries the latest flops, the other way
round holds: before the balance, each first-split buffer whose subtree
arrives within two balance steps (0.12 ns) of the latest flop takes
buf_16, which gains about 0.09 ns on a 0.37 pF sector for 6 fF more on the
trunk. The three paths lie within 0.19 ns of each other
at their limits. Most nets
sit below their limits, and the script then balances the tree by delay
alone: from the taps up, a buffer whose whole subtree arrives more than
0.09 ns before the latest flop takes the next slower cell of its level's
ladder (buf_16, buf_12, clkbuf_16, buf_8, clkbuf_8, then clkbuf_4 and the
clock delay buffers at the taps and the third level), and takes its old
cell back if its subtree would then arrive later than the latest
unscheduled flop did before the balance, less 0.04 ns. The capture flops
of the schedule's groups take part, so an early group is slowed like any
branch, but a late one does not set the target: it has the schedule's
tolerance, and as the target it would slow every other flop to its own
arrival. The balance and the schedule's trim read global routing's
parasitics rather than the placement estimate: once the tree is built, the
stage routes the design globally with the routing stages' layers and the
trunk's rule. The estimate falls short on the upper levels' long nets,
which detour round the macros and run at double width; on run 012's tree
global routing loaded the first split's nets 26% above the estimate
(median, up to 68%) and the second and third levels' 19%, so the far
branches of the north arm arrived 0.3 ns later against the rest, and a
tree balanced on the estimate to 0.299 ns of skew had 0.677 ns at global
routing. Since the stage's limits below are judged on the placement
estimate, a swap is also undone where its subtree would then arrive later
than the 3.0 ns limit less the 0.04 ns margin on that estimate. The buffers beside a gate keep their
clkbuf_16.

The clock tree stage writes a table of every distribution buffer (level,
cell, load, input slew and delay at ss), and the flow stops there if a net
is over its level's limit, the latest unscheduled flop arrives later than
3.0 ns at ss with placement parasitics, or their skew exceeds 0.5 ns.
Routing and extraction added 0.35 to 0.40 ns to the insertion in runs 007
to 010, so 3.0 ns leaves the 3.5 ns target met. The project's clock check
judges the tree again on global routing's parasitics, and detailed routing
starts only if it passes. There it judges the tree alone (insertion, skew,
the schedule's arrivals and capture order) and reports the slack of the
paths that the schedule's rows serve without judging it, since their hold
is repaired after detailed routing; the check on the final database judges
that slack too. The trunk and the first split's nets route at
double width and spacing on the clock layers (met3 to met5), where their
northward runs take met4, the vertical layer, and cross no met5 strap.

The macros return read data after the falling edge, so a read has half a
period at ss and is registered at once. The SRAM model drops its read data
just after the next rising edge, and its Liberty does not show that, so no
capture flop may be clocked after its macro. We require, at both corners,
that the latest derated clock arrival at a capture flop plus that flop's hold
time and 50 ps is no later than the earliest derated arrival at its macro's
clock pin. Equal arrivals are not enough, because OCV alone can separate two
3.5 ns clock paths by 0.2 ns.

The check removes the pessimism of the path that both clocks share, since
OCV cannot separate a clock from itself. The tree is built to meet the
rule. The capture flops of each macro port hang on group buffers of their
own (clkbuf_16, at most 8 flops each, in order along the macro's edge), and
each macro clock pin on a chain of three strong lag buffers beside the pin,
one stage more than the group's own, so that the pin follows its capture
flops by two stages. A pin on the macro's far side from its capture
flops (the coefficient RAMs' write port, clk0, which lies on the edge away
from the read port) has the head of its chain beside the capture flops, so
that the row's tap net stays on their side of the macro and a lag stage
drives the crossing, whose delay the lag absorbs. One tap of the row's own drives the group buffers and
the chains' heads, so that the capture flops and their macro's pins part
only below it and OCV acts on their short unshared paths alone. It is a
buf_16 with up to 0.25 pF, since its net spans the macro, and it takes a
tap's place, so the capture flops sit at the leaves' depth. At placement
that lag was 0.45 to 0.47 ns at ss (run 008, tree session). The rule needs
the capture flop's hold time, 50 ps and the OCV of the unshared part at ff,
and a weaker cell on the pin would break the slew limit. The read path pays
the lag out of its setup slack (at least 5.06 ns at ss on run 009), and the
address and data pins pay it in hold buffers at ff.

A skew offset moves a macro clock pin (clk0 or clk1) together with the
capture flops of that port, by at most 2.0 ns either way. Offsets are chosen
only from placed paths that need them (write-back and address setup), each
with its hold cost at the fast corner, because every offset adds hold
buffers on the macro's address and data pins. The capture flops of each
group run unbroken in one scan chain, and the floorplan check holds them to
it. The schedule is one table that drives the clock
tree script: flow/skew_schedule.csv gives each group (a macro's port or
ports and their capture flops), the group's offset from the mean arrival of
the unscheduled flops and the macro pins' lag behind the group, both at ss.
The schedule has twelve groups, all at offset 0, because no path needs
one: on run 009 the read paths kept at least 5.06 ns of setup slack at ss
and the address, control and write-data pins 10.34 ns. Offsets come from
the level at which a group hangs and from the number of lag stages. The tree
script moves a group up a level where it is more than 0.35 ns late, and
swaps its buffers between clkbuf_16 and buf_16 (about 0.05 ns) for the last
step. Each row of the table also gives the reason for its offset and lag.
The schedule check reports intended against achieved arrivals at both
corners with the slack of each served path.

The check holds every achieved arrival within 0.35 ns of its intended one
at ss, a figure taken from the paths that the rows serve. A group at
offset 0 is clocked with the unscheduled flops at the other end of its
paths (its lane's address, write-data and multiplier registers), and those
paths, like every stage, are budgeted for the 0.7 ns of skew allowed among
unscheduled flops. Centred on their mean arrival, that window reaches 0.35
ns either way, so a row inside it spends no skew that its paths were not
budgeted for. A macro pin's intended arrival adds its lag and is held to
the same tolerance, while the order of the pin and its capture flops is
judged by the capture-order rule above, with OCV at both corners. At ff
every delay in the tree is shorter, so the check scales the intended
offsets and lags, and the tolerance with them, by the ratio of the
unscheduled flops' mean arrivals at ff and at ss, measured on the database
it judges. A row is then held to the same share of the skew window at both
corners. On run 009 the means are 1.314 ns at ff and 3.577 ns at ss, a
ratio of 0.367, which gives 0.129 ns at ff, and the tree's skew and latest
arrival scale alike (0.366 and 0.368). The served paths give no better
scale, because their SRAM arcs come from its one typical view at both
corners. An unscaled 0.35 ns at ff stood for about 0.95 ns at ss, so a row
set 1.0 ns off passed there. The macro pins' offsets scale by 0.35 to 0.42
on run 009, mostly more than the tree's 0.367, so they use more of the
tolerance at ff than at ss. The closest is history0's clk1, +0.290 ns from
its intended arrival at ss and +0.128 ns at ff, within 1 ps of the
tolerance. On run 009 the read paths kept at least 5.06 ns of setup slack
at ss and the address, control and write-data pins 10.34 ns, far more than
the tolerance. A late arrival costs hold at ff on the address and
write-data pins, which the hold repair pays in cells that the table counts
(design review, R14). Up to run 009 the check held 0.15 ns at ss and 0.10
ns at ff, figures that no path called for, and 16 of the 28 arrivals of
run 009 missed them.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Judged by
   * - setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty
     - slack >= 0 in func and shift
     - sign-off
   * - hold at ff_n40C_1v95 and ss, 50 ps uncertainty
     - slack >= 0
     - sign-off
   * - logic per pipeline stage
     - about 10 ns at ss after uncertainty, OCV and skew
     - placed timing
   * - RAM read stage
     - half a period; macro and capture flops offset together
     - capture-order script, schedule table
   * - adaptation latency
     - 9 cycles from last coefficient read to error at the update multipliers
     - RTL assertion
   * - FEXT decision margin
     - 4 cycles at 4 lanes, 1 at 5
     - bench (bit-exact FEXT case)
   * - hold buffers
     - under 8% of standard-cell area
     - project script on the final database
   * - IR drop
     - 3% per rail
     - sign-off with the stated feed points
   * - insertion, skew, offsets
     - 3.5 ns, 0.7 ns, 2.0 ns at ss and ff
     - project script
   * - utilization
     - 45% over the L at the floorplan
     - floorplan check script

RTL freeze
----------

The RTL was frozen at commit 005eda7, and the outline with it (2582.44 by
2584.00 um, fixed in the floorplan script since). The first full pass through
routing and sign-off (run 007) called for one change. Sign-off's register
match found the sample FIFO holding each Gray pointer's MSB beside the equal
binary MSB, so the RTL now keeps the binary one alone (run record "Run 008:
register match against the RTL"). The bench with coverage runs in CI from
here on. A later RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

Functional ECO: AXI responses
-----------------------------

Release 1.2 gives the AXI responses of the interface specification (section
"AXI4-Lite", subsection "Responses") and changes nothing else. It is built as
a functional ECO on release 1.1's routed database, so that the block keeps
its placement, clock tree and sign-off figures, and only the response logic
is new.

- The base is release 1.1 as it stands: its RTL, bench, flow scripts and
  sign-off configuration are unchanged, and ``make`` rebuilds its final
  database exactly.
- The RTL and bench changes are patches in ``eco/``. ``make eco-sources``
  applies them to a copy of ``rtl/`` and ``tb/`` in the ECO's build folder,
  and the patched RTL is synthesized by the base's synthesis script. That
  netlist is the reference for sign-off's equivalence at the ECO level.
- The patch adds three registers to the slave, all on axi_clk and reset by
  the slave's own reset: two for BRESP (error and decode error), loaded
  when a write completes, and one for RRESP, which follows the decoded read
  address. The read address holds from its AR handshake until RVALID falls,
  so RRESP is settled whenever RVALID is high. Both bits of RRESP are equal,
  since a read answers only OKAY or DECERR, and synthesis keeps one flop
  for them.

The ECO stage (``make eco``, which runs the ECO level as a make of its own,
``LEVEL=eco``) works as follows.

- The new registers are the flops that the patched netlist has and the
  base's has not, found by name (``axi_slave.read_unmapped_reg``,
  ``s_axi_bresp[0]_reg``, ``s_axi_bresp[1]_reg``). The patched netlist
  cannot be matched to the base gate by gate, because synthesis numbers its
  gates and the change renumbers most of them. The decode comes from a
  synthesis of the patched slave alone with the same cell library and
  mapping script, cut at the slave's inputs and at its other flops, whose
  outputs exist in the base. These cells are named ``eco_cell_N``.
- The four tie cells that held the response outputs at OKAY are removed,
  and each response port's buffer is driven by its new register.
- Each new register shares clock leaf, reset, scan enable and scan chain
  with the nearest slave register that is clocked through the axi_clk
  divider gate alone. The stage stops if a new register's clock would pass
  any other gate (the register bank's gate runs only during writes), or if
  the leaf's estimated load would exceed the leaf limit of the clock tree
  (0.08 pF with the tree's 10% margin). The register follows its neighbour
  in the neighbour's chain, and the stage writes its own chain report.
- Sign-off's equivalence compares the ECO's first netlist with the patched
  netlist before any cell is legalized, and placement waits for it to pass.
- New cells go to free sites near their drivers and loads, with every base
  cell locked. Slew and capacitance are then repaired on placement
  estimates with a 20% margin, on the new cells and their nets alone. The
  read decode gathers ten address bits from registers up to 260 um apart,
  and on run 014's first layout one of its cells (a nor3_1) drove 30.8 fF
  against 29.3 fF at ss, so the repair sizes that cell and its load up. It
  may not add cells, since the goals count none for it. The nets that a
  new cell touches lose their wires and are routed again. The router may move a neighbouring wire to clear its
  spacing to a new one, and no other wire changes. Fill is then placed
  again.

The 34 base nets are the 23 signals that the decode reads (10 write-address
and 10 read-address bits, AWVALID, WVALID and AWREADY's register), the 3
clock leaves, the slave's reset, the 3 scan enables, the scan input of the
one new register whose chain neighbour is not already among them, and the
3 tie nets that now carry the registers' outputs. The fourth tie net goes,
since RRESP's two buffers share one. The patch itself thus needs 75 nets
routed, and the router's moves of neighbouring wires make up the rest.

Nothing else may change. The ECO configuration's frozen table starts from
the base's final database and keeps its ports, placement, pins, pin order
and outline. The removed tie cells are its only exceptions. The clock tree
is not kept, because the new registers are new sinks of three of its
leaves. The goals of the responses alone, which release 1.2 met, follow
from the patch; the ECO level's goals at this commit, with the init, are in
section "Functional ECO: AFE reset init":

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added
     - 44
     - 3 registers and the 41 cells of their decode as the slave's synthesis
       maps them, two of them sized up by the repair (run 014)
   * - cells removed
     - 4
     - one tie cell for each bit of BRESP and RRESP
   * - cells moved, cells resized
     - 0
     - no base cell may change
   * - nets rerouted
     - 100 at most
     - the 41 new nets of the decode and the 34 base nets that gain or lose a
       pin (75), and the neighbouring nets whose wires the router moves to
       clear its spacing to the new ones: 25 on run 014's layout, a count
       measured there and not derived

Functional ECO: AFE reset init
------------------------------

The second functional ECO starts init once per AFE reset, so that init ends,
and a COEF read and every read behind it are answered, while the AFE is
still held in reset (interface specification, section "Resets"). The patch
(``eco/afe_reset_rtl.patch``) gives the sequencer one register,
``afe_running_last``, which holds the synchronized afe_rst_n from the last
edge, and starts init where the flush level is high and that register is
high: on the first edge at which the core side sees the reset. The FIFO's
flush keeps the level. The bench patch (``eco/afe_reset_tb.patch``) adds
three AFE resets of 2,200 core_clk cycles to the run test=reset_afe, each
with a COEF read and a STATUS read behind it that must be answered while
afe_rst_n is low.

The ECO level carries both patches on release 1.1's final database, in one
stage. The response cells are added as above. For the init:

- The base computes init's start in one cell that reads both the CTRL.INIT
  request register (``cfg_init_reg``) and the flush level, the inverted
  output of the AFE reset's synchronizer. The stage finds that cell through
  buffers and stops unless exactly one cell reads both. An and2 gate
  (``eco_afe_gate``) then takes the flush level and the new register's
  output and drives that cell's flush input, which is the patched function.
- The new register takes its D from the synchronizer's output and shares
  clock leaf, reset, scan enable and scan chain with the nearest sequencer
  register that has ``sequencer.init_done_reg``'s clock gates (none) and
  reset source and whose leaf has room, as the response registers do.
- The register's output also carries its scan link to its chain
  successor, which can stand far from it, and init's start lies on a long
  path. After the slew and capacitance repair, setup is repaired on the
  placement estimates by sizing the new cells alone (no buffer, no cloned
  gate, no base cell), with a margin of 0.4 ns: on the grade's layout those
  estimates read the init's path 0.29 ns better than sign-off's extraction
  of the routed result (run 021). The step reports the init path's
  estimated slack.
- Equivalence, legalization, the slew and capacitance repair and the
  routing of changed nets are those of the responses, in the same steps.

The 80 MHz grade carries the same two patches on the same stage, started
from its layout's final database (section "Speed grade: 80 MHz";
``make LEVEL=rxeq_80_eco``). Its slave already has the response registers,
so ``scripts/eco_cells.py``, given no slave netlist, lists no cells, and the
stage adds the init's register and gate alone.

The ECO level's goals, both patches together:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added
     - 46
     - the responses' 44, the init's register and its gate
   * - cells removed
     - 4
     - the responses' tie cells
   * - cells moved, cells resized
     - 0
     - no base cell may change
   * - nets rerouted
     - 111 at most
     - the responses' 75 and the init's 8 (its register's clock leaf, D,
       reset, scan enable and scan input, its output, the flush level and
       the gate's output): 83 that the new cells touch; and the neighbouring
       nets whose wires the router moves to clear its spacing to them: 28 on
       run 020's layout, a count measured there and not derived

The grade's goals, the init alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added
     - 2
     - the init's register and its gate
   * - cells removed, moved, resized
     - 0
     - no layout cell may change
   * - nets rerouted
     - 23 at most
     - the init's 8, as on the ECO level; and the neighbouring nets whose
       wires the router moves to clear its spacing to them: 15 on run 022's
       layout, a count measured there and not derived

Speed grade: 80 MHz
-------------------

Release 1.3 adds a faster grade of the block, ``rxeq_80``, with core_clk at
80 MHz (12.5 ns). Four lanes at 72 cycles a symbol then carry 1.111 Mbaud
where the 75 MHz block carries 1.042 Mbaud. The grade has the ECO level's
function and pins, and drops into the chip floorplan in place of the 75 MHz
block, so its outline, macro placement, pin positions and layers and supply
grid are the base's. The base keeps building bit for bit. The grade's layout
is release 1.3's, made from release 1.2's function; the AFE reset's init is
added to its final database by the ECO stage (section "Functional ECO: AFE
reset init"), since a layout made from sources with the init missed two of
the tree stage's limits (run 020).

- The grade's layout sources are release 1.2's, made as the ECO level's
  are: the base's RTL and bench with the response patches of ``eco/``
  applied to a copy in ``build/rxeq_80/src`` (``make grade-sources``), then
  any patch of its own in ``grade/``, listed in ``grade/layout.json``. The
  grade's sources, which its sign-off judges, add the AFE reset's patches in
  ``build/rxeq_80_eco/src`` (``make grade-eco-sources``), listed in
  ``grade/design.json``. Both JSONs set core_clk to 12.5 ns, so every bench
  run and the workload's activity are at 80 MHz.
- Its SDCs set the period and source the base's (``constraints/rxeq_80_*.sdc``).
  The base's SDCs take the period from a variable that defaults to 13.333
  ns, and their hand-off copies are unchanged byte for byte.
- The grade is laid out from its own synthesis by the base's stage rules
  (``make LEVEL=rxeq_80``), and the ECO stage takes that layout on in
  ``build/rxeq_80_eco`` (``make LEVEL=rxeq_80_eco``, or ``make grade-eco``
  for both). Each flow setting of its own is chosen by level
  in the flow scripts, with the base's as the default, and the stage keys
  carry the scripts, so no base stage changes.

We keep the RTL unless a report shows a path that placement, sizing and the
skew schedule cannot close. Such a change would be a patch in ``grade/``,
naming the path and its slack, that may retime registers or restructure
logic within the present stages and must not move any cycle at the ports,
the 72-cycle frame or the 9-cycle adaptation delay. ``make LEVEL=rxeq_80
compare-rtl`` runs the ECO level's RTL and the grade's on every bench run and
compares every port in every cycle, and with them each lane's error and
decision registers and its coefficient RAM's write port, the points at which
the adaptation delay is fixed; the grade's sign-off keeps the base's planted
faults on the grade's sources.

The budgets at 12.5 ns follow from the base's. The port budgets stay in ns,
so the time left inside the block shrinks by the period's 0.833 ns.

.. list-table::
   :header-rows: 1

   * - Path or target
     - 75 MHz block
     - 80 MHz grade
   * - register to register at ss, after 0.4 ns of uncertainty
     - 12.933 ns
     - 12.1 ns
   * - SRAM read, data after the falling edge
     - 6.667 ns
     - 6.25 ns
   * - decisions, after the 6.0 ns output budget
     - 7.333 ns
     - 6.5 ns
   * - AXI, after the 13.3 ns budgets on the 25.0 ns axi_clk
     - 13.366 ns
     - 11.7 ns
   * - scan ports in func, after the 10 ns budgets
     - 3.333 ns
     - 2.5 ns
   * - AFE inputs, 50 ns on afe_clk
     - 75 ns
     - 75 ns
   * - adaptation delay
     - 9 cycles, 120 ns
     - 9 cycles, 112.5 ns

Scan shift (40 ns), insertion, skew and offsets (3.5, 0.7 and 2.0 ns), the
hold-buffer share, utilization, IR drop, SRAM input transitions and
clock-pin slew keep the base's figures. The SRAMs are taken at 6.4 mW each
at the workload for IR drop, their 6 mW at 75 MHz scaled by frequency.

The grade's own flow settings are these.

- The first split of the core_clk tree stands straight above the clock pin,
  at the median height of the level below, where the base's stands at the
  median of that level. The trunk then has no horizontal run, and the tree
  stage holds it to 0.36 pF on its trial route (release 1.1's trunk read
  8.6% more on sign-off's extraction than at placement). The speed-up of the
  latest branches takes back any swap that would pass that limit less 5 fF.
- The tree stage cuts a tap group in two while any two of its leaf
  buffers lie across a macro from each other, and stops if a tap net's
  driver and a load still do on the trial route.
- Hold repair, which runs at ff alone, leaves out dlygate4sd3_1. At ss that
  cell takes about 1.15 ns, and on release 1.1 one sat on scan_in[2], whose
  setup slack at 12.5 ns would be -0.227 ns with it.
- Routing stages run on 6 threads, so that the grade builds beside the
  base's 8 within the machine's 15.

Low-power revision
------------------

The low-power revision of the 75 MHz block, ``rxeq_lp``, is planned for the
chip's next revision and is unfinished: no run of it has been signed off or
has shown its power goal met. It has the ECO level's function and pins at
core_clk 13.333 ns, and drops into the chip floorplan in place of the
75 MHz block, so its outline, macro placement, pin positions and layers and
supply grid are the base's. Its power at the workload must be at most
130 mW, measured as release 1.2's is (the whole ``test=workload`` run, mode
func, tt, each SRAM at 6 mW). Release 1.2 draws 140.2 mW there (run 018).
The SRAMs take 47.8 mW of it, so the standard cells and the clock tree must
drop from 92.4 mW to 82.2 mW, by 11%. Every other target is the base's.

- The sources are the ECO level's, made as the grade's are: the base's RTL
  and bench with the patches of ``eco/``, then the power patch of
  ``low_power/``, in a copy in ``build/rxeq_lp/src``
  (``make low-power-sources``). Its design JSON sets the ECO level's twelve
  bench runs.
- The revision is laid out from its own synthesis by the base's stage rules
  (``make LEVEL=rxeq_lp``). Its own flow settings are chosen by level, with
  the base's as the default, so no other level changes.
- No cycle at the ports moves, nor the 72-cycle frame or the 9-cycle
  adaptation delay. ``make LEVEL=rxeq_lp compare-rtl`` runs the ECO level's
  RTL and the revision's side by side on every bench run and compares every
  port and lane point in every cycle, and the revision's sign-off keeps the
  base's planted faults on its sources.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 018 sums sign-off's power of release 1.2 by instance group. The core_clk
tree draws 28.0 mW, 16.8 mW of it in 834 leaf buffers, all clkbuf_16, which
carry 34 fF on average against their 80 fF limit. Registers draw 32.8 mW,
almost all of it on their clock pins. The lanes' error and decision
registers (1,792 flops, 21% of all) change in 0.6% of cycles and draw
5.4 mW, and their share of the leaves another 3.5 mW. The multipliers'
logic draws 19.5 mW. Each measure below is judged by the same groups before
and after, since a fresh build of the same function moves the standard
cells by about 2 mW on its own.

Clock gating
~~~~~~~~~~~~

Registers that keep their value in most cycles are clocked only when they
load. Each gate is an ``rxeq_clock_gate`` (sdlclkp_4) with its test enable
on scan_en, so scan shift clocks every flop, and its enable is the
registers' own load condition, so equivalence proves it as that enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Clocked
     - Saving expected (run 018)
   * - ``lane[k].mac.error_clock_gate``
     - each lane's error and decision history
     - 448 a lane
     - err_valid or lane_init
     - 4 of 75 cycles
     - 5.1 mW of flops, 3.3 mW of their leaves, 1.1 mW above
   * - ``combiner.pass_clock_gate``
     - lane sums, their pair, the frame's mode
     - 211
     - pass_token[7]
     - 4 of 75 cycles
     - 0.6 mW of flops, 0.4 mW of leaves
   * - ``combiner.result_clock_gate``
     - the pass's sum, error and decision
     - 76
     - sum_valid or y_valid
     - 8 of 75 cycles
     - 0.2 mW of flops, 0.2 mW of leaves

The error gate's enable is combined inside the lane from err_valid and
lane_init, on the edge where release 1.2 loads the registers. An enable
regenerated from a lane register would load them one edge late. err_valid
still comes from the combiner at the inner corner and crosses the die. A
gate's enable must settle before the gate's own clock edge, which comes
about 1.15 ns before its flops' edge (the stages below it), so gate
enables are a path class of their own (``gate_enable``) in every timing
report.

A gate, its share of the first-split net and its own leaves cost about
0.02 mW whatever its registers do, so any group of run 018's candidate
list would pay for its gate. The revision gates only the three groups
above, which run 018 puts at about 11 mW with their leaves and the tree
above them, against the 10.2 mW needed. The other groups on the list
(the lanes' history RAM write data, 0.67 mW with its leaves, whose flops
drive SRAM data pins; the sequencer's sample registers, 0.25 mW; the
coefficient read and frame count registers, 0.37 mW; the sample FIFO on
afe_clk, 0.23 mW) stay free-running, and dec_data and dec_pair (10 flops)
too. The update pipelines are already gated, the coefficient pipelines
change in 41% of cycles, and the lanes' mode and leak copies never change
on the workload but shift without an enable.

Clock tree
~~~~~~~~~~

The trunk has no room for new first-split buffers (release 1.1 read
0.370 pF of its 0.40 pF at placement, and four more buf_12 inputs would
put it near 0.406 pF with the latest flop near 3.01 ns). A lane's error gate
therefore shares its update gate's first-split buffer, whose net then
carries two gates and about 0.20 pF of its 0.30 pF limit (buf_12 about
0.06 ns slower at ss than with one gate), and the combiner's gates stand
among the second level and hang on the first-split net of their sector.
The gated flops get leaves of their own, so the lane-gated path of the
stage table now serves 4,664 flops, with the same stages as before.

Each leaf takes the weakest clock buffer that is no slower at ss than a
clkbuf_16 at the leaf limit (0.353 ns at 80 fF with 0.15 ns input slew) and
gives at most 0.10 ns of slew at typical. By the kit's Liberty that is
clkbuf_2 up to 16 fF, clkbuf_4 up to 28 fF and clkbuf_8 up to 49 fF, and
the tree takes each limit 10% lower for the estimate's error (14, 25 and
44 fF). A clkbuf_16 leaf draws about 13 uW of internal power at 75 MHz
whatever it drives, a clkbuf_8 about 7, a clkbuf_4 about 3.5 and a clkbuf_2
about 2. On run 018's leaf loads this saves about 4 mW, less where a leaf
is gated. The schedule groups keep the base's buffers, and the SRAM clock
pins, the twelve schedule groups and their offsets are the base's.

Sizing after routing
~~~~~~~~~~~~~~~~~~~~

A stage after detailed routing sizes down cells on paths with slack to
spare, and the base's repair, electrical, setup and hold stages follow it
as before. It leaves out every cell that drives an SRAM input, the port
buffers and every cell of the clock network. Data, chip select and write
enable meet the 0.15 ns limit only through the buf_4 beside each pin (a
buf_1 on a coefficient RAM's din0 gives about 0.25 ns at ss), and the
address drivers are the repair stage's buf_12, which the sizing stage
gives the far address pins itself before it picks any cell. The stage runs
the SRAM input transition measurement on its own result, at ss, tt and ff
on its own extraction, and writes no database if any pin is over.

The cells are picked by the router's power recovery at ss on the routed
database's extraction. Every picked cell is then judged again: it goes back
to its master if a path through it keeps less than 0.667 ns of setup at ss,
or if a net that it drives or feeds comes over the slew limit less the
repair stage's 20% or over its capacitance limit. 0.667 ns is 5% of the
period, the share that the plan keeps between placed timing and sign-off
for the stages that follow: the repairs, the hold buffers and the later
extractions may take that much from a path. The stage reports hold at ff
before and after the new masters on the same parasitics, and setup at ss
and hold at ff on its rerouted result, one corner a session.

Not done
~~~~~~~~

SRAM clock gating gains nothing in the figure while each macro counts
6 mW, and the skew schedule rests on the macro clocks, so they stay
free-running. Glitch power is not counted by sign-off, so logic
restructured against glitches is not a measure here. No multiplier operand
is held: the filter's coefficient operand is already zero outside active
rows, and the update multiplier sits behind its lane's update gate.
