source flow/setup.tcl
source flow/physical.tcl
source flow/reports.tcl
source flow/corners.tcl

set database $::env(SRAM_DATABASE)
set spef $::env(SRAM_SPEF)
set corner $::env(SRAM_CORNER)
set output $::env(SRAM_TABLE)

# DESIGN
if {$corner ni $corners} { error "sram_transitions: corner $corner is not one of $corners" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [cell_lib $corner]
read_liberty $::env(SRAM_LIBERTY)
read_db $database
set ::clock_tree_built 1
read_constraints [mode_constraints func]

# The test ports are left free, so that the scan and bypass arcs into a pin
# count as they do in the repair.
free_test_ports

# PARASITICS
# The reader only warns on a SPEF that names nets or pins the database
# lacks, and the transitions would then be figured without those wires.
utl::teeStringBegin
set failed [catch {read_spef $spef} result]
set messages [utl::teeStringEnd]
if {$failed} { error "$spef: $result" }
if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages first]} { error "$spef does not load cleanly: $first" }

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> count names]} {
  error "report_parasitic_annotation printed no list of unannotated drivers"
}
set unannotated [lmap name [split [string trim $names] "\n"] { string trim $name }]

# SRAM INPUTS
proc ns {value} { return [format %.4f $value] }

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set out [open $output w]
puts $out "record,pin,name,net,driver,master,distance,transition,driver_transition,count"
puts $out "corner,,$corner,,,,,,,"
set rows 1
foreach macro [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    set full [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    set drivers {}
    if {[llength $net]} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    if {[llength $drivers] != 1} {
      puts $out "pin,$full,$name,,,,,,,"
      incr rows
      continue
    }
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    lassign [centre [sta::sta_to_db_pin $pin]] pin_x pin_y
    lassign [centre [sta::sta_to_db_pin $driver]] driver_x driver_y
    set distance [format %.1f [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]

    # A tie cell's output has no timing arc and no transition
    if {[string match *__conb_* $master]} {
      puts $out "tie,$full,$name,[get_full_name $net],$driver_name,$master,$distance,,,"
    } else {
      if {$driver_name in $unannotated} { error "$driver_name drives $full without parasitics from $spef" }
      set transition [get_property $pin slew_max]
      set driver_transition [get_property $driver slew_max]
      puts $out "pin,$full,$name,[get_full_name $net],$driver_name,$master,$distance,[ns $transition],[ns $driver_transition],"
    }
    incr rows
  }
}
incr rows
puts $out "end,,,,,,,,,$rows"
close $out
puts "sram_transitions: [expr {$rows - 2}] SRAM input pins at $corner in $output"
