include = "signoff/rxeq_80.limits.toml"
design = "grade/design.json"

# The grade is its layout's final database with the AFE reset's init added
# by the ECO stages. Its sources and synthesis are the ECO's.
[files]
synth = "build/rxeq_80_eco/1_synth.v"
odb = "build/rxeq_80_eco/$database.odb"
gds = "build/rxeq_80_eco/6_final.gds"

# The ECO's first netlist is judged by equivalence alone, before layout
# (-D database=eco_1_netlist).
[vars]
database = "6_final"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_80_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_80_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rxeq_80/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# POWER
# Each SRAM is taken at 6.4 mW at the workload, its 6 mW at 75 MHz scaled by
# frequency. Its Liberty view gives 3.094 mW there on average (run 016), so
# the rest is added here.
[power]
workload = "test=workload"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.306
# Feed points at the ends of the met5 straps on the L's outer edges: the west
# edge for every strap, the east edge for the south arm's.
sources.VPWR = [
  ["met5", 10.92, 20.88], ["met5", 2571.52, 20.88], ["met5", 10.92, 60.88], ["met5", 2571.52, 60.88],
  ["met5", 10.92, 100.88], ["met5", 2571.52, 100.88], ["met5", 10.92, 140.88], ["met5", 2571.52, 140.88],
  ["met5", 10.92, 180.88], ["met5", 2571.52, 180.88], ["met5", 10.92, 220.88], ["met5", 2571.52, 220.88],
  ["met5", 10.92, 260.88], ["met5", 2571.52, 260.88], ["met5", 10.92, 300.88], ["met5", 2571.52, 300.88],
  ["met5", 10.92, 340.88], ["met5", 2571.52, 340.88], ["met5", 10.92, 380.88], ["met5", 2571.52, 380.88],
  ["met5", 10.92, 420.88], ["met5", 2571.52, 420.88], ["met5", 10.92, 460.88], ["met5", 2571.52, 460.88],
  ["met5", 10.92, 500.88], ["met5", 2571.52, 500.88], ["met5", 10.92, 540.88], ["met5", 2571.52, 540.88],
  ["met5", 10.92, 580.88], ["met5", 2571.52, 580.88], ["met5", 10.92, 620.88], ["met5", 2571.52, 620.88],
  ["met5", 10.92, 660.88], ["met5", 2571.52, 660.88], ["met5", 10.92, 700.88], ["met5", 2571.52, 700.88],
  ["met5", 10.92, 740.88], ["met5", 2571.52, 740.88], ["met5", 10.92, 780.88], ["met5", 2571.52, 780.88],
  ["met5", 10.92, 820.88], ["met5", 2571.52, 820.88], ["met5", 10.92, 860.88], ["met5", 2571.52, 860.88],
  ["met5", 10.92, 900.88], ["met5", 2571.52, 900.88], ["met5", 10.92, 940.88], ["met5", 2571.52, 940.88],
  ["met5", 10.92, 980.88], ["met5", 2571.52, 980.88], ["met5", 10.92, 1020.88], ["met5", 2571.52, 1020.88],
  ["met5", 10.92, 1060.88], ["met5", 2571.52, 1060.88], ["met5", 10.92, 1100.88], ["met5", 2571.52, 1100.88],
  ["met5", 10.92, 1140.88], ["met5", 2571.52, 1140.88], ["met5", 10.92, 1180.88], ["met5", 2571.52, 1180.88],
  ["met5", 10.92, 1220.88], ["met5", 2571.52, 1220.88], ["met5", 10.92, 1260.88], ["met5", 2571.52, 1260.88],
  ["met5", 10.92, 1300.88], ["met5", 10.92, 1340.88], ["met5", 10.92, 1380.88], ["met5", 10.92, 1420.88],
  ["met5", 10.92, 1460.88], ["met5", 10.92, 1500.88], ["met5", 10.92, 1540.88], ["met5", 10.92, 1580.88],
  ["met5", 10.92, 1620.88], ["met5", 10.92, 1660.88], ["met5", 10.92, 1700.88], ["met5", 10.92, 1740.88],
  ["met5", 10.92, 1780.88], ["met5", 10.92, 1820.88], ["met5", 10.92, 1860.88], ["met5", 10.92, 1900.88],
  ["met5", 10.92, 1940.88], ["met5", 10.92, 1980.88], ["met5", 10.92, 2020.88], ["met5", 10.92, 2060.88],
  ["met5", 10.92, 2100.88], ["met5", 10.92, 2140.88], ["met5", 10.92, 2180.88], ["met5", 10.92, 2220.88],
  ["met5", 10.92, 2260.88], ["met5", 10.92, 2300.88], ["met5", 10.92, 2340.88], ["met5", 10.92, 2380.88],
  ["met5", 10.92, 2420.88], ["met5", 10.92, 2460.88], ["met5", 10.92, 2500.88], ["met5", 10.92, 2540.88],
]
sources.VGND = [
  ["met5", 10.92, 40.88], ["met5", 2571.52, 40.88], ["met5", 10.92, 80.88], ["met5", 2571.52, 80.88],
  ["met5", 10.92, 120.88], ["met5", 2571.52, 120.88], ["met5", 10.92, 160.88], ["met5", 2571.52, 160.88],
  ["met5", 10.92, 200.88], ["met5", 2571.52, 200.88], ["met5", 10.92, 240.88], ["met5", 2571.52, 240.88],
  ["met5", 10.92, 280.88], ["met5", 2571.52, 280.88], ["met5", 10.92, 320.88], ["met5", 2571.52, 320.88],
  ["met5", 10.92, 360.88], ["met5", 2571.52, 360.88], ["met5", 10.92, 400.88], ["met5", 2571.52, 400.88],
  ["met5", 10.92, 440.88], ["met5", 2571.52, 440.88], ["met5", 10.92, 480.88], ["met5", 2571.52, 480.88],
  ["met5", 10.92, 520.88], ["met5", 2571.52, 520.88], ["met5", 10.92, 560.88], ["met5", 2571.52, 560.88],
  ["met5", 10.92, 600.88], ["met5", 2571.52, 600.88], ["met5", 10.92, 640.88], ["met5", 2571.52, 640.88],
  ["met5", 10.92, 680.88], ["met5", 2571.52, 680.88], ["met5", 10.92, 720.88], ["met5", 2571.52, 720.88],
  ["met5", 10.92, 760.88], ["met5", 2571.52, 760.88], ["met5", 10.92, 800.88], ["met5", 2571.52, 800.88],
  ["met5", 10.92, 840.88], ["met5", 2571.52, 840.88], ["met5", 10.92, 880.88], ["met5", 2571.52, 880.88],
  ["met5", 10.92, 920.88], ["met5", 2571.52, 920.88], ["met5", 10.92, 960.88], ["met5", 2571.52, 960.88],
  ["met5", 10.92, 1000.88], ["met5", 2571.52, 1000.88], ["met5", 10.92, 1040.88], ["met5", 2571.52, 1040.88],
  ["met5", 10.92, 1080.88], ["met5", 2571.52, 1080.88], ["met5", 10.92, 1120.88], ["met5", 2571.52, 1120.88],
  ["met5", 10.92, 1160.88], ["met5", 2571.52, 1160.88], ["met5", 10.92, 1200.88], ["met5", 2571.52, 1200.88],
  ["met5", 10.92, 1240.88], ["met5", 2571.52, 1240.88], ["met5", 10.92, 1280.88], ["met5", 2571.52, 1280.88],
  ["met5", 10.92, 1320.88], ["met5", 10.92, 1360.88], ["met5", 10.92, 1400.88], ["met5", 10.92, 1440.88],
  ["met5", 10.92, 1480.88], ["met5", 10.92, 1520.88], ["met5", 10.92, 1560.88], ["met5", 10.92, 1600.88],
  ["met5", 10.92, 1640.88], ["met5", 10.92, 1680.88], ["met5", 10.92, 1720.88], ["met5", 10.92, 1760.88],
  ["met5", 10.92, 1800.88], ["met5", 10.92, 1840.88], ["met5", 10.92, 1880.88], ["met5", 10.92, 1920.88],
  ["met5", 10.92, 1960.88], ["met5", 10.92, 2000.88], ["met5", 10.92, 2040.88], ["met5", 10.92, 2080.88],
  ["met5", 10.92, 2120.88], ["met5", 10.92, 2160.88], ["met5", 10.92, 2200.88], ["met5", 10.92, 2240.88],
  ["met5", 10.92, 2280.88], ["met5", 10.92, 2320.88], ["met5", 10.92, 2360.88], ["met5", 10.92, 2400.88],
  ["met5", 10.92, 2440.88], ["met5", 10.92, 2480.88], ["met5", 10.92, 2520.88], ["met5", 10.92, 2560.88],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL carries the ports with scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["afe_fifo.write_gray[*]_reg", "afe_fifo.write_binary[4]_reg", "afe_fifo.read_gray[*]_reg", "afe_fifo.read_binary[4]_reg"]
stages = 3
reason = "Gray write and read pointers of the sample FIFO, each through three flops on the other clock. The Gray MSB equals the binary MSB, so the RTL holds it in the binary pointer alone."

[[crossing]]
scheme = "qualified"
from = ["afe_fifo.storage[*][*]_reg"]
reason = "FIFO words are read by the core only once the synchronized write pointer shows them, and each was written on the edge that moved that pointer"

# The reset entries hold in func alone. Shift needs none, because its SDC
# holds both resets inactive and sign-off does not search a shift mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["clock_unit.core_reset_to_afe.stage[*]_reg"]
modes = ["func"]
stages = 2
reason = "core_rst_n flushes the AFE side through two afe_clk flops, assertion included"

[[crossing]]
scheme = "reset"
from = ["afe_rst_n"]
to = ["clock_unit.afe_reset_to_core.stage[*]_reg"]
modes = ["func"]
stages = 2
reason = "afe_rst_n flushes the core side through two core_clk flops, assertion included"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer. The axi_clk divider samples it through two flops of its own."

[[crossing]]
scheme = "reset"
from = ["afe_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the AFE reset synchronizer"

# NETLIST
[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "registers are word-aligned and at most 16 bits wide, so the byte offset, the upper data half and its strobes are never read"

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM view limits these inputs to 0.04 ns of transition, which no cell drives; the SDC's max transition binds them"

# LONG RUNS
# RESTARTS saturates after 65,535 order breaks, and at most one break fits in a
# symbol period, so this run simulates 66 ms. It stands apart from the bench's
# runs, which gate-level simulation repeats on both netlists.
[[extra_bench]]
top = "rxeq_tb"
files = ["build/rxeq_80_eco/src/tb/rxeq_tb.sv"]
inc = ["build/rxeq_80_eco/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=restarts"]

# PLANTED FAULTS
# The base's faults, planted in rtl/ and carried into the grade's sources
# with the response patches, the grade's own and the AFE reset's. The late error is the one
# that a retimed error broadcast could hide.
[[fault]]
patch = "tests/faults/late_error.patch"
build = "make grade-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_reference.patch"
build = "make grade-eco-sources"
fails = "bench"

# HAND-OFF VIEWS
# The grade's abstract, timing models and hand-off SDC equal the ones that
# make LEVEL=rxeq_80_eco views writes from the ECO's final database.
[[rebuilt]]
committed = "views/rxeq_80/rxeq.lef"
built = "build/rxeq_80_eco/views/rxeq.lef"

[[rebuilt]]
committed = "views/rxeq_80/rxeq_*.lib"
built = "build/rxeq_80_eco/views/rxeq_*.lib"

[[rebuilt]]
committed = "views/rxeq_80/rxeq_*.sdc"
built = "build/rxeq_80_eco/views/rxeq_*.sdc"

# FROZEN
# The ECO starts from the grade's layout, release 1.3's final database, which
# make rebuilds from the grade's layout sources and the base's stage scripts.
# Its clock tree is not kept, since the new register is a new sink of the
# core_clk tree.
[frozen]
start = "build/rxeq_80/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

# GOALS
# From the patch, as the specification derives them (section "Functional
# ECO: AFE reset init"): one register and one gate, and nothing else moved
# or resized. Nets rerouted are the 8 nets that the two cells touch and the
# neighbours whose wires the router moves to clear its spacing to them: 15
# on run 022's layout, a count measured there and not derived.
[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# MUTANTS
# The grade's draw is held to the top, into which the AXI slave and its
# response logic are flattened, as the ECO level's is, and to the sequencer,
# which the AFE reset's patch changes. Every other module is unchanged since
# release 1.1 and is mutated under the base configuration.
[[mutants.keep]]
module = "rxeq_clock_unit"
reason = "unchanged since release 1.1 and mutated under the base configuration"

[[mutants.keep]]
module = "rxeq_afe_fifo"
reason = "unchanged since release 1.1 and mutated under the base configuration"

[[mutants.keep]]
module = "rxeq_regs"
reason = "unchanged since release 1.1 and mutated under the base configuration"

[[mutants.keep]]
module = "rxeq_lane"
reason = "unchanged since release 1.1 and mutated under the base configuration"

[[mutants.keep]]
module = "rxeq_combiner"
reason = "unchanged since release 1.1 and mutated under the base configuration"
