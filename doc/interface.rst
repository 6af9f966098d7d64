Sichuanite-RXEQ interface
=========================

This is what is seen at the ports and registers of ``rxeq``, given fully enough
to verify the block from. The plan behind it is in the specification (document
"Sichuanite-RXEQ specification").

Ports
-----

Every input is driven by the equivalent of sky130_fd_sc_hd__buf_4 and every
output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - 75 MHz core clock
   * - core_rst_n
     - in
     - 1
     - async
     - core and axi domain reset, active low
   * - afe_clk
     - in
     - 1
     -
     - 8 MHz AFE clock, asynchronous to core_clk
   * - afe_rst_n
     - in
     - 1
     - async
     - AFE domain reset, active low
   * - afe_valid
     - in
     - 1
     - afe_clk
     - a sample is present
   * - afe_pair
     - in
     - 2
     - afe_clk
     - pair index of the sample
   * - afe_i, afe_q
     - in
     - 12 each
     - afe_clk
     - sample, two's complement Q1.11
   * - dec_valid
     - out
     - 1
     - core_clk
     - one-cycle pulse per decision
   * - dec_pair
     - out
     - 2
     - core_clk
     - pair index of the decision
   * - dec_data
     - out
     - 8
     - core_clk
     - {d_I[3:0], d_Q[3:0]}, two's complement decision indices
   * - axi_clk_out
     - out
     - 1
     - core_clk / 2
     - forwarded axi_clk; the AXI master runs on it
   * - s_axi_*
     - in/out
     -
     - axi_clk
     - AXI4-Lite slave, 12-bit addresses, 32-bit data
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - test mode; 0 in functional use
   * - scan_in, scan_out
     - in/out
     - 9 each
     - core_clk, afe_clk
     - scan chains 0 to 8 (chain 8 on afe_clk)

The AXI4-Lite ports are s_axi_awaddr[11:0], s_axi_awvalid, s_axi_awready,
s_axi_wdata[31:0], s_axi_wstrb[3:0], s_axi_wvalid, s_axi_wready,
s_axi_bresp[1:0], s_axi_bvalid, s_axi_bready, s_axi_araddr[11:0],
s_axi_arvalid, s_axi_arready, s_axi_rdata[31:0], s_axi_rresp[1:0],
s_axi_rvalid and s_axi_rready. In functional use scan_en and test_mode are 0
and scan_in is ignored.

AFE samples
-----------

The AFE presents one sample per afe_clk rising edge: at each T/2 instant the
pairs 0, 1, 2 and 3 in that order, so a symbol is eight consecutive samples (two
instants). afe_valid low in a cycle means that cycle's sample is lost.

The block counts afe_clk cycles modulo 8 from the release of afe_rst_n. It
locks on the first valid pair-0 sample that directly follows a valid pair-3
sample, and from then on a sample's position in its symbol is its count minus
the lock phase, modulo 8. Only afe_rst_n clears the lock.

A symbol is accepted as the positions 0 to 7 in order, each carrying the pair
index equal to its position mod 4. After init, and after each restart, the
block waits, counting nothing, for a position-0 sample with pair index 0.
Otherwise a sample that breaks the order counts one restart in RESTARTS and drops the symbol in
progress: a wrong pair index, a position that does not follow the last accepted
one, or anything but position 0 with pair 0 where a symbol should begin.
Acceptance resumes at the next position-0 sample with pair index 0 (which may
be the breaking sample itself), so a restart always falls on the lock phase. A lost sample, a swapped pair or a
sample with a wrong index costs only the symbols that contain it. Symbols are
numbered in acceptance order; dropped symbols do not count.

The FIFO holds 16 samples. At line rate it never fills; if the core side falls
behind, the sample that finds it full is lost, which shows up as an order break.

Decisions
---------

Every accepted symbol gives one frame and four decisions, pair 0 first, on
four dec_valid pulses 18 core_clk cycles apart. Pair p's decision of a frame
leaves in the cycle after edge 18 p + 26, where edge 0 is the frame's first
RAM read. A frame starts no earlier than 72 cycles after the previous one,
so the engine spends 72 core cycles per symbol on the four pairs.

When the engine is idle (no frame running and no init), a symbol's frame has
its edge 0 16.4 to 17.4 core_clk periods after the afe_clk edge that captures
the symbol's last sample: one afe_clk period to the FIFO write, up to one
core_clk period to the first stage of the write pointer's synchronizer, then
seven edges (its two other stages, the sample's holding register, its history
write, the frame start and the two edges to edge 0). It is one period
later where the synchronizer takes the pointer an edge late, and one more
where a direct coefficient read takes the frame-start edge, so at most 19.4
periods, within 20 core_clk cycles. A frame that waits for the one before it
starts when that one has issued its last read. dec_pair and
dec_data hold their last values while dec_valid is low and are zero after a
core reset. An init (after either reset or a write of CTRL.INIT) aborts
a frame in progress: its remaining decisions are not sent and its remaining
write-backs are not made.

The decision is the 256-QAM slice of the equalizer output (specification,
section "Slicer and error"), in both blind and decision-directed modes.

AXI4-Lite
---------

The slave runs on axi_clk, which is forwarded on axi_clk_out, so the master
samples and drives on axi_clk_out's rising edge. Release 1.1 answers every
access OKAY (2'b00). Release 1.2 gives the responses of section "Responses"
below and is otherwise the same.

- Write: when the slave sees AWVALID and WVALID both high and no write
  response is pending, it raises AWREADY and WREADY together in the next
  cycle. A response counts as pending on the edge of its own handshake, so
  a write seen on the edge where BVALID and BREADY complete the last one
  gets its READY one cycle later. The write completes on the edge where both are high and takes effect
  at that edge. BVALID rises in the next cycle and stays until BREADY. Byte
  lanes with WSTRB low keep their old value.
- Read: when the slave sees ARVALID and no read response is pending, it
  raises ARREADY in the next cycle. As for writes, a read response counts as
  pending on the edge where RVALID and RREADY complete it. A register is sampled on the edge after
  the AR handshake and RVALID rises in the cycle after that sampling edge. A
  coefficient read returns when the coefficient is available (below). RVALID
  stays until RREADY.
- Reads and writes are independent. A read sees every write that completed
  on or before the edge of its own AR handshake, so a read and a write that
  complete on the same edge at one address return the new value.
- A read of an unmapped address returns zero. A write to a read-only or
  unmapped address is ignored.

Responses
~~~~~~~~~

From release 1.2 the response tells the master what became of its access.
An offset is mapped when it lies in a register of the table below or in the
COEF window, and the byte offset (address bits [1:0]) is ignored as for the
access itself.

.. list-table::
   :header-rows: 1

   * - Access
     - BRESP or RRESP
     - Effect
   * - Read or write of a mapped register, read of COEF
     - OKAY (2'b00)
     - as in release 1.1
   * - Write to ID, STATUS, RESTARTS, FRAMES or the COEF window
     - SLVERR (2'b10)
     - none
   * - Read or write of an unmapped offset
     - DECERR (2'b11)
     - none, and a read returns zero data

- The response of a write is decided from AWADDR on the edge where the write
  completes and is valid in every cycle that BVALID is high. The response of
  a read is decided from the address of its AR handshake and is valid in
  every cycle that RVALID is high. With BREADY or RREADY low the response
  holds, with its data, until the handshake. BRESP and RRESP may change while
  BVALID or RVALID is low.
- A read and a write that meet on one address in one cycle each get the
  response of their own access. A write to a read-only register answers
  SLVERR, and a read of it on the same edge answers OKAY with the register's
  value. A read and a write of one unmapped offset both answer DECERR, and
  the read returns zero.
- A transfer that starts in the first axi_clk_out cycle after a core reset is
  answered like any other. A response register holds OKAY during the reset,
  and BVALID and RVALID are low there, so no response of a transfer that the
  reset dropped is ever presented.
- afe_rst_n does not touch the responses.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] 32'h52584551
     - constant
   * - 0x004
     - CTRL
     - RW
     - [0] FREEZE, [1] FORCE_DD, [8] INIT (write 1 to rerun init, reads 0)
     - 0
   * - 0x008
     - STATUS
     - RO
     - [0] INIT_BUSY, [1] DD, [2] FROZEN, [31:16] FRAMES[15:0]
     - 1 during init; after an AFE reset's init, 0 while afe_rst_n is
       still low
   * - 0x00C
     - MU
     - RW
     - [3:0] MU_BLIND, [11:8] MU_DD
     - 4, 5
   * - 0x010
     - BLIND_LEN
     - RW
     - [15:0] frames run blind after init
     - 4096
   * - 0x014
     - GAMMA
     - RW
     - [15:0] blind constellation constant, signed Q2.14
     - 5440
   * - 0x018
     - LEAK
     - RW
     - [3:0] SHIFT g, [8] EN
     - g = 4, EN = 1
   * - 0x01C
     - RESTARTS
     - RO
     - [15:0] order breaks since init, saturating at 16'hFFFF
     - 0
   * - 0x020
     - FRAMES
     - RO
     - [31:0] frames started since init, wrapping
     - 0
   * - 0x400 to 0x87F
     - COEF
     - RO
     - word 72 p + t is {I[15:0], Q[15:0]} of pair p, tap t
     -

Unlisted bits read as zero. The step size of a mode is 2^-(5 + MU field) and
the leakage factor 2^-(16 + g) per frame. Leakage shrinks the in-band gain by
about 3 x 2^(MU_DD - g - 11), so LEAK.SHIFT should be kept at MU_DD - 1 or
more while leakage is on: at the reset values (MU_DD = 5, g = 4) the gain is
0.3% low, and at g = MU_DD - 5 the decision-directed loop fails (run record
"Model drift run"). STATUS.DD and STATUS.FROZEN give the
mode and the freeze of the last frame started, and read 0 after init until the
first frame starts. STATUS[31:16] is the low half of FRAMES, read together.

A frame starts on the core_clk edge two before its edge 0 (section
"Decisions"). The engine samples the settings on that edge, and FRAMES,
STATUS.DD and STATUS.FROZEN change on it. CTRL, MU, BLIND_LEN, GAMMA and LEAK
take effect at the next frame start after the write; the engine samples them
there and holds them for the frame. A write that completes on the edge that
starts a frame takes effect at the frame after it, and a read sampled on that
edge still sees FRAMES, STATUS.DD and STATUS.FROZEN from before it. BLIND_LEN
is compared with the frame count at each frame start. A change of FREEZE
therefore takes effect at a frame boundary, and the write-backs of the frame
before the boundary complete under that frame's setting.

Coefficient reads
~~~~~~~~~~~~~~~~~

A read of COEF waits while init runs and returns the word as stored after init.
Otherwise the engine takes the value from the first filter read of that word
whose RAM read is on or after the sixth core_clk edge after the AR handshake,
and returns the coefficient as the filter used it in that frame; a filter
read of the word a few edges earlier is passed over. When no frame command has
been issued for eight cycles (the write-back latency), the engine reads the
word directly and holds off a frame start for that cycle. So RVALID rises 10
core_clk cycles after the AR handshake when the engine is idle, and at most
88 cycles after it with four lanes and 76 with five (a frame's 72 or 60 cycles
and 16) when no init starts in between. A read never returns a word in the
middle of a write-back or from before init.

A read that is already waiting when an init starts (a write of CTRL.INIT or
an AFE reset; a core reset drops the read) returns the word from before the
init if the engine had already taken it from the lanes. Its RVALID then rises
no later than the second core_clk edge after the CTRL.INIT write completes,
or after the core side sees the AFE reset (section "Resets"). Otherwise the
read waits for init and returns the word as stored after it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - core_rst_n
     - 500 ns (4 afe_clk periods)
     - Resets the core and axi domains: registers to their reset values,
       AXI handshakes dropped, dec_valid low. Flushes both sides of the
       sample FIFO (the AFE side through its synchronizer). Keeps the AFE
       side's lock. Init runs after release.
   * - afe_rst_n
     - 40 ns (3 core_clk periods)
     - Resets the AFE side and clears its lock. Flushes both sides of the
       FIFO (the core side through its synchronizer) for as long as it is
       low. The core side sees the reset on the second core_clk edge after
       afe_rst_n falls (the third where the fall meets an edge) and starts
       init on the next edge, once, however long afe_rst_n stays low: init
       ends 256 cycles later whether or not afe_rst_n has risen, and none
       runs at the release. The coefficients, histories and mode return to
       their initial state and the equalizer starts blind again. Registers
       keep their values; RESTARTS and FRAMES clear with init. AXI keeps
       working, and COEF reads are answered once init has ended, while
       afe_rst_n is still low.

The core_rst_n minimum covers the AFE side's two-flop synchronizer and its
flush (three afe_clk cycles) with one cycle to spare, and gives an outside
AXI master more than ten axi_clk_out edges with the reset low. The afe_rst_n
minimum lets the core side's synchronizer see it for at least two cycles; the
AFE side is cleared asynchronously and needs no clock edge.

No port accepts a transfer while the logic behind it is in reset. The AXI
slave holds every READY and VALID low until two core_clk edges after
core_rst_n rises; a transfer started in the first axi_clk_out cycle after the
reset waits for READY in the usual way. AFE samples are taken from the third
afe_clk edge after afe_rst_n rises (the first after the AFE side leaves reset),
and only after the lock.

axi_clk_out keeps running during a core reset, and afe_rst_n does not touch
it. The divider has no reset, so in a four-state simulation
axi_clk_out stays unknown until the first release of core_rst_n; in silicon
it runs from power-up. Where core_rst_n meets the
setup time of core_clk, axi_clk_out rises on the fifth core_clk edge at which
core_rst_n is sampled high, and on every second edge after that. When the
reset falls, at most one low phase of axi_clk_out is lengthened by one core_clk
period, and the same can happen once more at release.

Shift mode
----------

In shift mode test_mode and scan_en are 1, core_clk and afe_clk run at 25 MHz,
and both resets are held high. The chains shift on the rising edge from
scan_in[k] to scan_out[k]. Chains 0 to 7 are on core_clk and chain 8 on
afe_clk.
