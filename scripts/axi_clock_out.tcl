source flow/setup.tcl
source flow/physical.tcl
source flow/reports.tcl
source flow/corners.tcl

set database $::env(AXI_DATABASE)
set spef $::env(AXI_SPEF)
set corner $::env(AXI_CORNER)
set output $::env(AXI_REPORT)

# DESIGN
# One corner a session: with several loaded, the fast corner takes the slow
# corner's latency up to the divider gate.
if {$corner ni $corners} { error "axi_clock_out: corner $corner is not one of $corners" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [cell_lib $corner]
read_liberty $sram_lib
read_db $database

# PARASITICS
# The reader only warns on a SPEF that names nets the database lacks, and the
# delays would then be figured without those wires.
utl::teeStringBegin
set failed [catch {read_spef $spef} result]
set messages [utl::teeStringEnd]
if {$failed} { error "axi_clock_out: $spef: $result" }
if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages first]} { error "axi_clock_out: $spef does not load cleanly: $first" }

set ::clock_tree_built 1
read_constraints [mode_constraints func]

# FORWARDED CLOCK
# The arrival at the port counts from the core_clk edge, with the driving cell
# of the constraints ahead of the core_clk pin, as every insertion figure of
# the block does.
set pin [sta::get_port_pin [get_ports axi_clk_out]]
set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
if {"axi_clk_out" ni $clocks} { error "axi_clock_out: the axi_clk_out port carries the clocks {$clocks}, not axi_clk_out" }
set figures {}
foreach side {max min} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
    error "axi_clock_out: no $side rise arrival at axi_clk_out ($arrival)"
  }
  lappend figures $arrival
}
lassign $figures late early
if {$early <= 0 || $late < $early || $late >= 6.667} {
  error "axi_clock_out: axi_clk_out rises $early to $late ns after core_clk, outside one core_clk high phase"
}

set out [open $output w]
puts $out "axi_clk_out rise at its pin after the core_clk edge, $corner, [file tail $spef]"
puts $out [format "late %.3f ns, early %.3f ns, midway %.3f ns" $late $early [expr {($late + $early) / 2}]]
close $out
exec cat $output >@ stdout
