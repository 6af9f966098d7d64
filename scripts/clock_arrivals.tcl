source flow/setup.tcl
source flow/physical.tcl
source flow/reports.tcl
source flow/corners.tcl

set database $::env(CLOCK_DATABASE)
set spef $::env(CLOCK_SPEF)
set corner $::env(CLOCK_CORNER)
set schedule $::env(CLOCK_SCHEDULE)
set output $::env(CLOCK_TABLE)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
switch -- $corner {
  slow {
    read_liberty [cell_lib $slow_corner]
    read_liberty $sram_lib
  }
  fast {
    read_liberty [cell_lib $fast_corner]
    read_liberty [string map {.lib _fast.lib} $sram_lib]
  }
  default { error "clock_arrivals: corner $corner is neither slow nor fast" }
}
read_db $database
set ::clock_tree_built 1
read_constraints [mode_constraints func]
set_parasitics_rules
if {$spef eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set block [ord::get_db_block]

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]}]
}

proc sta_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  return [lsort -unique $names]
}

proc ns {seconds} { return [format %.4f [expr {$seconds * 1e9}]] }

# CLOCK TREES
# Each tree is walked from its port. A node is the output pin that drives a
# clock net, with its parent node and its sense (inversions from the port),
# so that the common point of two sinks is their lowest shared node.
# A clock net that reaches any other cell stops the walk with an error, so that
# it never wanders into the data logic.
set tree_cells {__(clkbuf|clkinv|clkinvlp|buf|bufinv|inv|s?dlclkp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp)_\d+$}
set nodes [dict create]
set sinks {}
set masters {}
foreach port {core_clk afe_clk} {
  set net [[$block findBTerm $port] getNet]
  dict set nodes $port [list "" 0 $port]
  set frontier [list [list $net $port 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net parent sense
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[sta_name $inst]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [list $pin macro $parent $sense]
        continue
      }
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks [list $pin register $parent $sense] }
        continue
      }
      if {[string match *__diode_* $master]} continue
      dict incr masters $master
      if {![regexp $tree_cells $master]} {
        error "clock_arrivals: clock net [$net getName] enters $pin ($master)"
      }
      set inverting [regexp {__(clk)?inv|__bufinv} $master]
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set node "[sta_name $inst]/[[$out getMTerm] getName]"
        set node_sense [expr {($sense + $inverting) % 2}]
        dict set nodes $node [list $parent $node_sense $port]
        lappend frontier [list [$out getNet] $node $node_sense]
      }
    }
  }
}
puts "clock_arrivals: [dict size $nodes] tree nodes, [llength $sinks] sinks, cells $masters"

proc ancestors {node} {
  set chain {}
  while {$node ne ""} {
    lappend chain $node
    set node [lindex [dict get $::nodes $node] 0]
  }
  return $chain
}

# The arrival at a node for the edge that becomes a rising edge at the sink.
proc node_arrivals {node sink_sense} {
  lassign [dict get $::nodes $node] parent sense
  set edge [expr {$sense == $sink_sense ? "rise" : "fall"}]
  if {[string first / $node] < 0} {
    set object [get_ports $node]
  } else {
    set object [get_pins $node]
  }
  return [list [get_property $object arrival_max_$edge] [get_property $object arrival_min_$edge]]
}

# SCHEDULE
set port_pins {
  clk0 {dout0 {addr0 din0 wmask0 csb0 web0}}
  clk1 {dout1 {addr1 csb1}}
}
set groups {}
set pin_group {}
set file [open $schedule]
set header [gets $file]
if {![string match "group,macro,pins,captures,*" $header]} { error "clock_arrivals: $schedule has header $header" }
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line ,] group macro clock_pins captures
  foreach port $clock_pins {
    if {![dict exists $port_pins $port]} { error "clock_arrivals: group $group names clock pin $port" }
    if {[dict exists $pin_group $macro/$port]} { error "clock_arrivals: $macro/$port is in two groups" }
    dict set pin_group $macro/$port $group
  }
  lappend groups [list $group $macro $clock_pins $captures]
}
close $file

# SERVED PATHS
proc served_paths {group pin role args} {
  foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 100 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} continue
    set path [$worst path]
    row record path group $group pin $pin kind $kind role $role slack [ns [$worst slack]] \
      start [get_full_name [[$path start_path] pin]] end [get_full_name [$path pin]]
  }
}

# Hold repair cells on the buffer chains that drive the pins, by name.
proc hold_cells {pins} {
  set count 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set seen {}
    while {[set net [$iterm getNet]] ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} break
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {![regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\dp|clkdlybuf4s\d+)_\d+$} $master]} break
      if {[regexp $::env(CLOCK_HOLD_NAMES) [$inst getName]]} { incr count }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} break
    }
  }
  return $count
}

# TABLE
set out [open $output w]
set columns {record group pin clock kind late early hold reference point point_late point_early role slack start end
  count}
puts $out [join $columns ,]
set rows 0
proc row {args} {
  set fields {}
  foreach column $::columns {
    lappend fields [expr {[dict exists $args $column] ? [dict get $args $column] : ""}]
  }
  puts $::out [join $fields ,]
  incr ::rows
}
row record corner pin $corner kind [expr {$spef eq "estimate" ? "estimate" : "spef"}] reference $spef

set captured {}
foreach entry $groups {
  lassign $entry group macro clock_pins captures
  set sram [get_cells -quiet $macro]
  if {[llength $sram] != 1 || [get_property $sram ref_name] ne $sram_master} {
    error "clock_arrivals: group $group names $macro, which is not one SRAM"
  }
  set registers {}
  foreach pattern $captures {
    set count 0
    foreach cell [get_cells -quiet $pattern] {
      set register [get_full_name $cell]
      if {![llength [get_pins -quiet $register/CLK]]} continue
      if {[dict exists $captured $register/CLK]} { error "clock_arrivals: $register is in two groups" }
      dict set registers $register 1
      incr count
    }
    row record pattern group $group pin $pattern count $count
  }

  # Hold times of the capture registers
  set data_pins {}
  foreach register [dict keys $registers] {
    dict set captured $register/CLK [list $group ""]
    lappend data_pins {*}[get_pins -quiet $register/D]
  }
  if {[llength $data_pins]} {
    foreach end [find_timing_paths -path_delay min -to $data_pins -group_path_count [llength $data_pins] \
        -endpoint_path_count 1] {
      set register [file dirname [get_full_name [[$end path] pin]]]
      dict set captured $register/CLK [list $group [ns [$end margin]]]
    }
  }

  # Served paths
  # Each macro pin launches its port's read data and captures its port's
  # inputs, and the capture registers capture the read data. For each of
  # them the worst setup and hold path is kept with its role.
  set outputs {}
  foreach port $clock_pins {
    lassign [dict get $port_pins $port] dout names
    set read [get_pins $macro/${dout}*]
    set inputs {}
    foreach name $names {
      lappend inputs {*}[get_pins $macro/${name}*]
    }
    if {![llength $read] || ![llength $inputs]} { error "clock_arrivals: group $group finds no data pins on $macro/$port" }
    lappend outputs {*}$read
    served_paths $group $macro/$port launch -through $read
    served_paths $group $macro/$port capture -to $inputs
    row record hold_cells group $group pin $macro/$port count [hold_cells $inputs]
  }
  if {[llength $data_pins]} {
    served_paths $group captures capture -through $outputs -to $data_pins
    row record hold_cells group $group pin captures count [hold_cells $data_pins]
  }
  row record group group $group pin $macro count [dict size $registers]
}

# SINKS
set sense_of {}
foreach sink $sinks {
  lassign $sink pin kind parent sense
  dict set sense_of $pin [list $parent $sense]
  set object [get_pins $pin]
  set group ""
  set hold ""
  if {[dict exists $captured $pin]} { lassign [dict get $captured $pin] group hold }
  if {$kind eq "macro" && [dict exists $pin_group $pin]} { set group [dict get $pin_group $pin] }
  row record sink group $group pin $pin clock [join [pin_clocks $object] " "] kind $kind \
    late [get_property $object arrival_max_rise] early [get_property $object arrival_min_rise] hold $hold
}

# COMMON POINTS
foreach entry $groups {
  lassign $entry group macro clock_pins
  foreach port $clock_pins {
    set macro_pin $macro/$port
    if {![dict exists $sense_of $macro_pin]} { error "clock_arrivals: $macro_pin is on no clock tree" }
    lassign [dict get $sense_of $macro_pin] macro_parent macro_sense
    set macro_chain [ancestors $macro_parent]
    dict for {pin value} $captured {
      if {[lindex $value 0] ne $group} continue
      if {![dict exists $sense_of $pin]} { error "clock_arrivals: capture register $pin is on no clock tree" }
      lassign [dict get $sense_of $pin] parent sense
      set point ""
      foreach node [ancestors $parent] {
        if {$node in $macro_chain} {
          set point $node
          break
        }
      }
      if {$point eq "" || $sense != $macro_sense} { error "clock_arrivals: $pin and $macro_pin share no clock path" }
      lassign [node_arrivals $point $sense] point_late point_early
      row record pair group $group pin $pin reference $macro_pin point $point point_late $point_late \
        point_early $point_early
    }
  }
}

# STRAY REGISTERS
set stray 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $sense_of "[sta_name $inst]/CLK"]} { incr stray }
}
row record stray count $stray
row record end count [expr {$rows + 1}]
close $out
puts "clock_arrivals: $rows rows in $output"
