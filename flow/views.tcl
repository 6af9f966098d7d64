set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
source $flow_dir/corridors.tcl

set views_dir $build_dir/views
file mkdir $views_dir

# CORNERS
# Each hand-off corner pairs a cell corner with an extraction corner, as the
# sign-off does. The SRAM has only its typical view, read at all three.
set view_corners [dict create \
  ss [list [cell_lib $slow_corner] $sram_lib max] \
  ff [list [cell_lib $fast_corner] $sram_lib min] \
  tt [list [cell_lib tt_025C_1v80] $sram_lib nom]]
set rcx_rules_root $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc view_corner {} {
  set corner $::env(CORNER)
  if {![dict exists $::view_corners $corner]} {
    error "CORNER must be one of [dict keys $::view_corners], not '$corner'"
  }
  return $corner
}

proc read_clean_spef {corner} {
  set spef $::views_dir/${::design_top}_$corner.spef
  utl::teeStringBegin
  set failed [catch {read_spef $spef} result]
  set messages [utl::teeStringEnd]
  if {$failed} { error "$spef: $result" }
  if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages first]} {
    error "$spef does not load cleanly: $first"
  }
}

# MODEL SESSION
# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output delays. The SDC is read without its port drivers,
# which the model would count into every arc from a clock port. Port delays,
# loads and derates are left out as well, since write_timing_model sets them
# aside, and so is clock uncertainty, which no arc holds. The view check
# loads the same session.
set model_left_out {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate set_clock_uncertainty}

proc load_model_session {mode corner} {
  lassign [dict get $::view_corners $corner] cells sram
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty $cells
  read_liberty $sram
  read_db $::build_dir/6_final.odb

  # OpenSTA has no command to remove a driving cell or a port delay, and each
  # global SDC command is an alias of the one in ::sta, so both are stubbed
  # while the SDC is read.
  set stubs {}
  foreach command $::model_left_out {
    foreach name [list ::$command ::sta::$command] {
      if {[info commands $name] eq ""} continue
      rename $name ${name}_kept
      proc $name {args} [list dict incr ::skipped_commands $command]
      lappend stubs $name
    }
  }
  set ::skipped_commands {}
  set ::clock_tree_built 1
  set failed [catch {read_constraints [mode_constraints $mode]} result]
  foreach name $stubs {
    rename $name {}
    rename ${name}_kept $name
  }
  if {$failed} { error $result }
  puts "$mode $corner: left out of the SDC: $::skipped_commands"

  # The model ties arcs only to clocks defined at input ports. With the
  # generated clocks removed, core_clk reaches the AXI registers through the
  # gate and their arcs refer to every core_clk edge, which is conservative
  # for the divided clock. axi_clk_out becomes a plain output.
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} { delete_generated_clock $clock }
  }
  read_clean_spef $corner
}

if {![info exists ::env(VIEW)]} return
set view $::env(VIEW)

# ABSTRACT
# Every layer the block uses is blocked over the whole block. The writer
# blocks the bounding box, notch included, so each blockage is redrawn as the
# die outline. The outline comes from the DEF, because odb hands Tcl no
# polygon points. LEF has no non-rectangular SIZE and the kit's technology
# LEF no OVERLAP layer, so the notch is kept free by the blockages alone.
if {$view eq "lef"} {
  read_db $build_dir/6_final.odb
  set abstract $views_dir/$design_top.lef
  set written $views_dir/${design_top}_written.lef
  write_abstract_lef -bloat_occupied_layers $written

  set def [open $build_dir/6_final.def r]
  while {[gets $def line] >= 0 && ![regexp {^DIEAREA (.*) ;} $line -> outline]} {}
  close $def
  if {![info exists outline]} { error "6_final.def has no DIEAREA" }
  set outline [lmap value [string map {( "" ) ""} $outline] { format %g [ord::dbu_to_microns $value] }]

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %g [ord::dbu_to_microns $value] }]
  lassign $box die_left die_bottom die_right die_top

  # SUPPLY FEED CORRIDORS
  # (flow/corridors.tcl) The blockage on met5 leaves a corridor to each
  # supply strap end at the fed edges, and no routed net may come within one
  # spacing of one.
  set corridors [feed_corridors $block]
  set west_depth 0.0
  set east_depth 0.0
  foreach corridor $corridors {
    lassign $corridor left bottom right top
    if {$left == $die_left} { set west_depth [expr {max($west_depth, $right - $die_left)}] }
    if {$right == $die_right} { set east_depth [expr {max($east_depth, $die_right - $left)}] }
  }
  set crossings [corridor_crossings $build_dir/6_final.def $corridors]
  if {[llength $crossings]} {
    error "[llength $crossings] met5 shapes of routed nets come within $corridor_spacing um of a feed corridor, first: [lindex $crossings 0]"
  }

  # The L's outline split into horizontal slabs, each cut into a body and
  # edge strips, the strips broken around the corridors.
  set met5_rects {}
  set levels [lsort -real -unique [lmap {x y} $outline { set y }]]
  foreach slab_bottom [lrange $levels 0 end-1] slab_top [lrange $levels 1 end] {
    set middle [expr {($slab_bottom + $slab_top) / 2.0}]
    set crossings_x {}
    foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} { lappend crossings_x $x0 }
    }
    foreach {left right} [lsort -real $crossings_x] {
      set body_left [expr {$left == $die_left ? $left + $west_depth : $left}]
      set body_right [expr {$right == $die_right ? $right - $east_depth : $right}]
      lappend met5_rects [list $body_left $slab_bottom $body_right $slab_top]
      foreach edge {west east} strip_left [list $left $body_right] strip_right [list $body_left $right] {
        if {$strip_left == $strip_right} continue
        set cut $slab_bottom
        foreach corridor [lsort -real -index 1 $corridors] {
          lassign $corridor left_c bottom_c right_c top_c
          if {$left_c != $strip_left && $right_c != $strip_right} continue
          if {$top_c <= $slab_bottom || $bottom_c >= $slab_top} continue
          if {$bottom_c > $cut} { lappend met5_rects [list $strip_left $cut $strip_right $bottom_c] }
          set cut [expr {max($cut, $top_c)}]
        }
        if {$cut < $slab_top} { lappend met5_rects [list $strip_left $cut $strip_right $slab_top] }
      }
    }
  }

  # Write the abstract again, with each blockage drawn as the die outline
  # and met5's as the rectangles above.
  set file [open $written r]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  file delete $written
  set redrawn 0
  set obstructions 0
  set layer ""
  set file [open $abstract w]
  puts $file "# Generated by flow/views.tcl (make views) from 6_final.odb."
  foreach line $lines {
    switch -regexp -- $line {
      {^  OBS$} { set obstructions 1 }
      {^  END$} { set obstructions 0 }
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$obstructions && [regexp {^(\s*)RECT\s+(.*) ;$} $line -> indent corners]} {
      if {[lmap value $corners { expr {double($value)} }] ne [lmap value $box { expr {double($value)} }]} {
        error "$abstract: blockage $corners is not the die's bounding box"
      }
      if {$layer eq "met5"} {
        set line [join [lmap rect $met5_rects { format "%sRECT %s ;" $indent [join [lmap value $rect { format %g $value }]] }] "\n"]
      } else {
        set line "${indent}POLYGON $outline ;"
      }
      incr redrawn
    }
    puts $file $line
  }
  close $file
  puts "lef view: $abstract, $redrawn layer blockages drawn as the die outline $outline,\
    met5 as [llength $met5_rects] rectangles around [llength $corridors] feed corridors"
  exit
}

# NETLISTS
if {$view eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_db $build_dir/6_final.odb
  write_verilog $views_dir/$design_top.v
  write_verilog -include_pwr_gnd $views_dir/${design_top}_power.v
  foreach netlist [list $views_dir/$design_top.v $views_dir/${design_top}_power.v] {
    set file [open $netlist r]
    set text [read $file]
    close $file
    set file [open $netlist w]
    puts -nonewline $file "// Generated by flow/views.tcl (make views) from 6_final.odb.\n$text"
    close $file
  }
  puts "netlist view: $views_dir/$design_top.v, $views_dir/${design_top}_power.v"
  exit
}

# PARASITICS
# Extracted as the sign-off extracts: the cut resistances of its voltage-drop
# analysis set on the technology, and the calibre rules of each corner.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
if {$view eq "spef"} {
  set corner [view_corner]
  read_db $build_dir/6_final.odb
  dict for {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules_root/rules.openrcx.sky130A.[lindex [dict get $view_corners $corner] 2].calibre
  write_spef $views_dir/${design_top}_$corner.spef
  puts "spef view: $views_dir/${design_top}_$corner.spef"
  exit
}

# TIMING MODELS
if {$view eq "lib"} {
  set mode $::env(MODE)
  set corner [view_corner]
  lassign [dict get $view_corners $corner] cells sram rc
  load_model_session $mode $corner
  set model $views_dir/${design_top}_${mode}_$corner.lib
  write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $model

  # OpenSTA writes both output transitions for every clock edge that reaches
  # an output, with a made-up delay where no path exists: axi_clk_out, the
  # gated clock, would fall after a rising core_clk with a negative delay,
  # which breaks hold at the top. Only tables of real paths are kept.
  set launched {}
  foreach clock [all_clocks] {
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach launch {rise fall} {
      foreach out {rise fall} {
        set ends [find_timing_paths -${launch}_from $clock -${out}_to [all_outputs] -unconstrained \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          dict set launched [list [get_full_name [$end pin]] $clock_port $launch $out] 1
        }
      }
    }
  }
  set file [open $model r]
  set lines [split [read $file] "\n"]
  close $file
  set text {}
  set dropped 0
  set group {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {}
    if {![llength $group] && ![regexp {^\s*timing\(\)} $line]} {
      lappend text $line
      continue
    }
    lappend group $line
    set depth 0
    foreach held $group { incr depth [expr {[regexp -all \{ $held] - [regexp -all \} $held]}] }
    if {$depth > 0} continue
    set arc [join $group "\n"]
    set group {}
    if {![regexp {timing_type : (rising|falling)_edge;} $arc -> edge]
        || ![regexp {related_pin : "([^"]+)";} $arc -> related]} {
      lappend text $arc
      continue
    }
    set launch [expr {$edge eq "rising" ? "rise" : "fall"}]
    set kept {}
    set block {}
    foreach held [split $arc "\n"] {
      if {![llength $block] && ![regexp {^\s*(cell|rise|fall)_\w+\(} $held]} {
        lappend kept $held
        continue
      }
      lappend block $held
      if {![regexp {^\s*\}\s*$} $held]} continue
      regexp {^\s*\w+_(rise|fall)\(|^\s*(rise|fall)_transition\(} [lindex $block 0] -> cell_out transition_out
      set out [expr {$cell_out ne "" ? $cell_out : $transition_out}]
      if {[dict exists $launched [list $pin $related $launch $out]]} {
        lappend kept {*}$block
      } else {
        incr dropped
      }
      set block {}
    }
    if {[regexp {cell_(rise|fall)} [join $kept]]} { lappend text [join $kept "\n"] }
  }
  set file [open $model w]
  puts -nonewline $file [join $text "\n"]
  close $file
  puts "$mode $corner: $dropped clock-to-output tables without a path dropped"

  set sram_note [expr {$corner eq "tt" ? "at its own corner" : "from its typical view, the only one shipped, so SRAM paths are an estimate at $corner"}]
  set file [open $model r]
  set text [read $file]
  close $file
  set file [open $model w]
  puts $file "/* Generated by flow/views.tcl (make views) from 6_final.odb: $design_top in $mode mode at $corner."
  puts $file "   Cells [file tail $cells]; SRAM [file tail $sram_lib_shipped] $sram_note."
  puts $file "   Parasitics extracted with the $rc calibre rules. Arcs carry no derate. */"
  puts -nonewline $file $text
  close $file
  puts "lib view: $model"
  exit
}

error "VIEW must be lef, netlist, spef or lib, not '$view'"
