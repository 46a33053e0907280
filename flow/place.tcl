source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries
read_db $RESULTS_DIR/2_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
set modes {}
foreach {mode sdc} $SDC_FILES {
  if {![file exists $sdc]} {
    puts "timing: no constraints for mode $mode ($sdc)"
  } else {
    read_sdc -mode $mode $sdc
    define_scene ss_$mode -mode $mode -liberty [concat $LIB_FILES $ADDITIONAL_LIBS]
    lappend modes $mode
  }
}
if {[llength $modes]} {
  set_mode [lindex $modes 0]
}
set_wire_values
set_dont_use $DONT_USE_CELLS

# REGIONAL CLOCK GATES
# Each gate goes onto its trunk tap in the read channel, its enable flip-flop
# right beside it. Both are fixed before the placer runs.
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set read_channel_y [expr {([lindex [bank_place 0] 1] + $MACRO_HEIGHT + [lindex [bank_place 3] 1]) / 2.0}]

proc find_gate {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one clock gate for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Puts an instance on the first free sites of the row at y, from x eastward,
# and fixes it there.
proc fix_on_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_y < [$box yMin] || $target_y >= [$box yMax]
        || $target_x < [$box xMin] || $target_x >= [$box xMax]} {
      continue
    }
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set row_x [$box xMin]
    set left [expr {$row_x + (($target_x - $row_x) / $site) * $site}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span span_left span_right
      if {$span_right <= $left} {
        continue
      }
      if {$span_left >= $left + $width} {
        break
      }
      set left [expr {$row_x + (($span_right - $row_x + $site - 1) / $site) * $site}]
    }
    if {$left + $width > [$box xMax]} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return [expr {$left + $width}]
  }
  error "no free sites for [$inst getName] near $x $y"
}

set site_um [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
array set gates_of_enable {}
foreach {gate_name fraction} $GATE_TAPS {
  set gate [find_gate $gate_name]
  set x [expr {$core_x0 + $fraction * ($core_x1 - $core_x0)}]
  set gate_right [fix_on_row $gate $x $read_channel_y]
  puts "gate $gate_name [$gate getName] at [ord::dbu_to_microns [lindex [$gate getLocation] 0]] um"
  set enable [driver_of [$gate findITerm GATE]]
  if {$enable eq "NULL" || [[$enable getMaster] findMTerm SCE] eq "NULL"} {
    puts "WARNING: the GATE pin of $gate_name is not driven by a flip-flop, so no enable is placed"
    continue
  }
  lappend gates_of_enable($enable) [ord::dbu_to_microns $gate_right]
}

# An enable flip-flop goes just east of its gate. The two bwr gates share one
# enable flip-flop, which goes midway between them so that both wires are
# equally long.
foreach enable [array names gates_of_enable] {
  set rights $gates_of_enable($enable)
  set x [expr {[tcl::mathop::+ {*}$rights] / [llength $rights] + 2 * $site_um}]
  fix_on_row $enable $x $read_channel_y
  puts "enable [$enable getName] at [ord::dbu_to_microns [lindex [$enable getLocation] 0]] um, driving [llength $rights] of the gates"
}

# GLOBAL PLACEMENT
set placement_options {}
if {[llength $modes]} {
  lappend placement_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options -density $PLACE_DENSITY -random_seed $PLACE_SEED

# DESIGN REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
report_design_area

# PLACEMENT DENSITY MAP
# Cell area over the free area (no macro) of square bins, one line a bin row,
# north at the top, then the mean of each region of the plan.
set bin [ord::microns_to_dbu $DENSITY_BIN]
set x0 [ord::microns_to_dbu $core_x0]
set y0 [ord::microns_to_dbu $core_y0]
set columns [expr {int(ceil(($core_x1 - $core_x0) / double($DENSITY_BIN)))}]
set bin_rows [expr {int(ceil(($core_y1 - $core_y0) / double($DENSITY_BIN)))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    set cell_area($column,$row) 0
    set macro_area($column,$row) 0
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro_area" : "cell_area"}]
  set first_column [expr {max(0, ([$box xMin] - $x0) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - 1 - $x0) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - $y0) / $bin)}]
  set last_row [expr {min($bin_rows - 1, ([$box yMax] - 1 - $y0) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bx0 [expr {$x0 + $column * $bin}]
      set by0 [expr {$y0 + $row * $bin}]
      set overlap [expr {max(0, min([$box xMax], $bx0 + $bin) - max([$box xMin], $bx0))
                         * max(0, min([$box yMax], $by0 + $bin) - max([$box yMin], $by0))}]
      set ${kind}($column,$row) [expr {[set ${kind}($column,$row)] + $overlap}]
    }
  }
}

set wing_width [expr {3 * $MACRO_WIDTH + 4 * $MACRO_SPACING}]
set centre_x0 [expr {$core_x0 + $wing_width}]
set centre_x1 [expr {$core_x1 - $wing_width}]
set band_y1 [expr {$core_y0 + $GROUP_BAND_HEIGHT}]
set regions [list \
  "group band"          $core_x0   $core_y0 $core_x1   $band_y1 \
  "centre, south 800 um" $centre_x0 $band_y1 $centre_x1 [expr {$band_y1 + 800}] \
  "centre, north"        $centre_x0 [expr {$band_y1 + 800}] $centre_x1 $core_y1]
foreach {name rx0 ry0 rx1 ry1} $regions {
  set region_used($name) 0.0
  set region_free($name) 0.0
}
set peak 0.0
set peak_at {}
set map [open $REPORTS_DIR/density_map.txt w]
puts $map "# placement density in percent, $DENSITY_BIN um bins, west to east, north row first, -- under a macro"
for {set row [expr {$bin_rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {double($bin) * $bin - $macro_area($column,$row)}]
    if {$free < 0.25 * $bin * $bin} {
      lappend line --
      continue
    }
    set density [expr {100.0 * $cell_area($column,$row) / $free}]
    lappend line [format %2.0f [expr {min(99, $density)}]]
    if {$density > $peak} {
      set peak $density
      set peak_at [list [expr {$core_x0 + ($column + 0.5) * $DENSITY_BIN}] [expr {$core_y0 + ($row + 0.5) * $DENSITY_BIN}]]
    }
    set x [expr {$core_x0 + ($column + 0.5) * $DENSITY_BIN}]
    set y [expr {$core_y0 + ($row + 0.5) * $DENSITY_BIN}]
    foreach {name rx0 ry0 rx1 ry1} $regions {
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        set region_used($name) [expr {$region_used($name) + $cell_area($column,$row)}]
        set region_free($name) [expr {$region_free($name) + $free}]
      }
    }
  }
  puts $map [join $line " "]
}
puts [format "placement density: peak bin %.1f%% at %s um" $peak $peak_at]
foreach {name rx0 ry0 rx1 ry1} $regions {
  set line [format "placement density: %s %.1f%%" $name [expr {100.0 * $region_used($name) / $region_free($name)}]]
  puts $line
  puts $map "# $line"
}
close $map

# GLOBAL ROUTE
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $REPORTS_DIR/global_route.log \
  [list global_route -allow_congestion -verbose -congestion_report_file $REPORTS_DIR/congestion.rpt]
set route_log [open $REPORTS_DIR/global_route.log]
set overflow_edges 0
set overflow_tracks 0
foreach line [split [read $route_log] \n] {
  regexp {([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> overflow_edges overflow_tracks
}
close $route_log
puts "global route overflow: $overflow_tracks tracks on $overflow_edges gcell edges"

# TIMING AT SS
estimate_parasitics -global_routing
foreach mode $modes {
  set scene ss_$mode
  puts [format "timing %s at ss: setup WNS %.3f ns, TNS %.3f ns" $mode \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded > $REPORTS_DIR/timing_$mode.rpt
}

# RESULTS
write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
file copy -force $RESULTS_DIR/3_place.def $RESULTS_DIR/place.def
