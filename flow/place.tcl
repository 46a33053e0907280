source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries
read_db $RESULTS_DIR/2_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Placement repairs against func, with shift loaded so that its paths count
# too.
read_timing_scenes ss
set_wire_values
set_dont_use $DONT_USE_CELLS

# REGIONAL CLOCK GATES
# Each gate goes onto its trunk tap in the read channel, its enable flip-flop
# right beside it. Both are fixed before the placer runs.
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set read_channel_y [read_channel_y]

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

# RING CLOCK MUX
# The ring clock mux stands beside the clk_ring pin at the west end, where the
# ring logic and its pins are.
set ring_pin_box [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBBox]
set ring_mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_clk_mux_ring.*] 0]
fix_on_row [$block findInst $ring_mux] [expr {$core_x0 + 1.0}] [ord::dbu_to_microns [$ring_pin_box yMin]]

# PORT BUFFERS
# Every switching port meets a buffer. buffer_ports leaves out the clock
# inputs and the ports under case analysis, so these get theirs by name,
# fixed beside the pin.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
foreach {port master} $NAMED_PORT_BUFFERS {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [insert_buffer -net $port -buffer_cell $master -buffer_name port_buffer_$port -net_name ${port}_buffered]
  fix_on_row [$block findInst [get_full_name $buffer]] [expr {max($core_x0, min($core_x1 - 10, $x))}] [expr {max($core_y0, min($core_y1 - 3, $y))}]
}

# GROUP FENCES
# Each front-end group is held to its quarter of the band, under the pins of
# its links. Left free, the groups crowded into the corners of the centre
# column, and the wires between them and the wings overflowed there.
set band_top [ord::microns_to_dbu [expr {$core_y0 + $GROUP_BAND_HEIGHT}]]
set quarter_width [expr {($core_x1 - $core_x0) / $LINK_GROUPS}]
for {set group_index 0} {$group_index < $LINK_GROUPS} {incr group_index} {
  set region [odb::dbRegion_create $block fence_fe$group_index]
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$core_x0 + $group_index * $quarter_width}]] [ord::microns_to_dbu $core_y0] \
    [ord::microns_to_dbu [expr {$core_x0 + ($group_index + 1) * $quarter_width}]] $band_top
  set fence [odb::dbGroup_create $region fence_fe$group_index]
  set pattern [format {^g_group\\?\[%d\\?\]\.u_group\.} $group_index]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![$inst isFixed]} {
      $fence addInst $inst
      incr members
    }
  }
  puts "fence fe$group_index: $members cells"
}

# READ CAPTURE
# The read data register of each bank stands in the read channel at the
# bank's read pins, as the pipeline plans. Read data leaves on the falling
# edge, so the wire to the register has half a period. Left to the placer,
# the registers of banks 7 and 8 landed 2.5 mm away, west of the centre, and
# their read paths missed by 2.7 ns after the ECO's first round (run 19).
set captured 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set row_edge [expr {[$inst getOrient] eq "MX" ? "bottom" : "top"}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register NULL
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match *capture_q* [[$load getInst] getName]]} {
        set register [$load getInst]
      }
    }
    if {$register eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {$row_edge eq "top" ? [$box yMax] + [ord::microns_to_dbu $READ_CAPTURE_GAP] \
      : [$box yMin] - [ord::microns_to_dbu $READ_CAPTURE_GAP]}]
    fix_on_row $register [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]
    incr captured
  }
}
puts "read capture: $captured registers at their banks' read pins"

# GLOBAL PLACEMENT
set placement_options -timing_driven
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend placement_options -routability_driven
}
# The timing-driven placer weighs nets on the platform's wire values. With
# the scaled capacitance there too, the clock stage's overflow rose from
# 8,227 to 12,823 tracks, 3,445 of them in the 500 by 250 um north-east of
# the centre column against 114 (run 24). The repairs after it read the
# scaled values.
set_wire_values 1.0
global_placement {*}$placement_options -density $PLACE_DENSITY -random_seed $PLACE_SEED
set_wire_values

# CORE RESET TREE
# Left to repair, the core reset became a chain of 30 buffers (7.6 ns at ss).
# The ring reset has 105 pins on a 100 ns clock and stays with repair.
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_tree u_rst_sync_core reset_core

# DESIGN REPAIR
# A fanout limit for the flow alone turns scan_en, test_mode and the ring
# reset, which reach many flip-flops, into buffer trees. The core reset tree
# is dont_touch.
foreach mode $TIMING_MODES {
  set_mode $mode
  set_max_fanout $MAX_FANOUT [current_design]
}
set_mode [lindex $TIMING_MODES 0]
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $MAX_WIRE_LENGTH
report_fanout_trees

# LONG NETS
# The nets that still span more than the plan's pitch get the plan's
# repeater before the timing repair, which then works around them, and again
# after it for the nets that its buffers made.
repeat_long_nets place
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN
repeat_long_nets place_repair
join_fences
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
report_reset_tree_places reset_core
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
route_for_overflow place
estimate_parasitics -global_routing

# TIMING AT SS
report_stage_timing place

# RESULTS
write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
