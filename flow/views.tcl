set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl

set view $::env(VIEW)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set views_dir $build_dir/views
file mkdir $views_dir

# ABSTRACT
# Every layer the block uses is blocked over the whole block. The writer
# blocks the bounding box, notch included, so each blockage is redrawn as the
# die outline. The outline comes from the DEF, because odb hands Tcl no
# polygon points.
if {$view eq "lef"} {
  read_db $build_dir/6_final.odb
  set abstract $views_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  set def [open $build_dir/6_final.def r]
  while {[gets $def line] >= 0 && ![regexp {^DIEAREA (.*) ;} $line -> outline]} {}
  close $def
  if {![info exists outline]} { error "6_final.def has no DIEAREA" }
  set outline [lmap value [string map {( "" ) ""} $outline] { format %g [ord::dbu_to_microns $value] }]

  set die [[ord::get_db_block] getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %g [ord::dbu_to_microns $value] }]
  set file [open $abstract r]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set redrawn 0
  set obstructions 0
  set file [open $abstract w]
  foreach line $lines {
    switch -regexp -- $line {
      {^  OBS$} { set obstructions 1 }
      {^  END$} { set obstructions 0 }
    }
    if {$obstructions && [regexp {^(\s*)RECT\s+(.*) ;$} $line -> indent corners]} {
      if {[lmap value $corners { expr {double($value)} }] ne [lmap value $box { expr {double($value)} }]} {
        error "$abstract: blockage $corners is not the die's bounding box"
      }
      set line "${indent}POLYGON $outline ;"
      incr redrawn
    }
    puts $file $line
  }
  close $file
  puts "lef view: $abstract, $redrawn layer blockages drawn as the die outline $outline"
  exit
}

# CORNER
# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output delays.
set corner_libraries [dict create \
  slow [list [cell_lib $slow_corner] $sram_lib] \
  fast [list [cell_lib $fast_corner] [string map {.lib _fast.lib} $sram_lib]] \
  typical [list [cell_lib tt_025C_1v80] $sram_lib]]
if {![dict exists $corner_libraries $view]} {
  error "VIEW must be lef, slow, fast or typical, not '$view'"
}
set model $views_dir/${design_top}_$view.lib
file delete $model

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach library [dict get $corner_libraries $view] {
  read_liberty $library
}
read_db $build_dir/6_final.odb

# CONSTRAINTS
# The SDC is read without its port drivers, which the model would count into
# every arc from core_clk. OpenSTA has no command to remove a driving cell,
# and the global name is an alias of the one in ::sta, so both are stubbed
# while the SDC is read.
set skipped_drivers 0
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_kept
  proc $command {args} { incr ::skipped_drivers }
}
set ::clock_tree_built 1
set failed [catch {read_constraints constraints/rxeq_func.sdc} result]
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
  rename ${command}_kept $command
}
if {$failed} { error $result }
puts "$view view: $skipped_drivers set_driving_cell commands skipped"
check_constraints

# The model ties arcs only to clocks defined at ports, so the AXI interface,
# clocked by axi_clk from the internal gate, would have none. With the
# generated clocks removed, core_clk reaches the AXI registers through the
# gate and their arcs refer to every core_clk edge, which is conservative
# for the divided clock.
delete_generated_clock [get_clocks {axi_clk_out axi_clk}]

# PARASITICS
# A model must never rest on estimated wires unnoticed, so any message from
# the SPEF reader fails the view. ESTIMATE=1 is for trying the script on an
# older database, and the Liberty then says so in its first line.
if {$estimate} {
  set_parasitics_rules
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement (ESTIMATE=1), not for sign-off"
  utl::warn FLW 1 "$view view: $parasitics"
} else {
  utl::teeStringBegin
  set failed [catch {read_spef $build_dir/6_final.spef} result]
  set messages [utl::teeStringEnd]
  if {$failed} { error "6_final.spef: $result" }
  if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages first]} {
    error "6_final.spef does not load cleanly, so no $view view is written: $first"
  }
  set parasitics "parasitics from 6_final.spef"
}

# MODEL
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $model
set file [open $model r]
set text [read $file]
close $file
set file [open $model w]
puts -nonewline $file "/* $design_top $view: [join [lmap library [dict get $corner_libraries $view] { file tail $library }] {, }]; $parasitics */\n$text"
close $file
puts "$view view: $model"
