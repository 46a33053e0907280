set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_tree.tcl]
set layout_def [file normalize [setting_from_env PINS_DEF $RESULTS_DIR/$DESIGN_NAME.def]]
set out_dir [file normalize [setting_from_env PINS_OUT $FLOW_ROOT/build/handoff/pins]]

# The plan rounds its places to 0.01 um.
set tolerance 0.005
set edge_files {bottom south top north left west}
set edge_names {bottom south top north left west right east inside inside}

proc edge_of {box die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  if {[$box yMin] == $die_y0} { return bottom }
  if {[$box yMax] == $die_y1} { return top }
  if {[$box xMin] == $die_x0} { return left }
  if {[$box xMax] == $die_x1} { return right }
  return inside
}

proc run_orders {} {
  global layout_def out_dir tolerance edge_files edge_names DESIGN_NAME

  # DESIGN
  read_design $layout_def $DESIGN_NAME
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

  # PINS IN THE LAYOUT
  set faults {}
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set shapes [$bterm getBPins]
    if {[llength $shapes] == 0 || [llength [[lindex $shapes 0] getBoxes]] == 0} {
      lappend faults "$name has no pin shape"
      continue
    }
    set shape [lindex [[lindex $shapes 0] getBoxes] 0]
    set box [[lindex $shapes 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $units)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $units)}]
    dict set pins $name [list [edge_of $box $die] [[$shape getTechLayer] getName] $x $y [$bterm getIoType]]
  }

  # TABLES
  file mkdir $out_dir
  foreach {edge file} $edge_files {
    set rows {}
    dict for {name pin} $pins {
      lassign $pin side layer x y direction
      if {$side eq $edge} {
        lappend rows [list [expr {$edge eq "left" ? $y : $x}] $name $layer $x $y $direction]
      }
    }
    set handle [open $out_dir/$file.csv w]
    puts $handle "index,pin,layer,x_um,y_um,direction"
    set index 0
    foreach row [lsort -real -index 0 $rows] {
      lassign $row along name layer x y direction
      puts $handle [format "%d,%s,%s,%.4f,%.4f,%s" $index $name $layer $x $y $direction]
      incr index
    }
    close $handle
    puts [format "%-5s edge: %4d pins in %s" $file [llength $rows] $out_dir/$file.csv]
  }

  # COMPARISON WITH THE PLAN
  set planned 0
  foreach item [pin_plan] {
    lassign $item name want_side position
    incr planned
    if {![dict exists $pins $name]} {
      if {[$block findBTerm $name] eq "NULL"} {
        lappend faults "$name is missing"
      }
      continue
    }
    lassign [dict get $pins $name] side layer x y
    set along [expr {$want_side eq "left" ? $y : $x}]
    if {$side ne $want_side} {
      lappend faults "$name on the [dict get $edge_names $side] edge, planned [dict get $edge_names $want_side]"
    } elseif {abs($along - $position) > $tolerance} {
      lappend faults [format "%s at %.3f um along the %s edge, planned %.3f um" $name $along \
        [dict get $edge_names $side] $position]
    }
    dict unset pins $name
  }
  foreach name [dict keys $pins] {
    lappend faults "$name is not in the pin plan"
  }

  foreach fault $faults {
    puts "  $fault"
  }
  if {[llength $faults]} {
    puts "FAIL pin_plan: [llength $faults] faults over $planned planned pins, first [lindex $faults 0]"
    return 0
  }
  puts "PASS pin_plan: $planned signal pins at their planned places"
  return 1
}

if {[catch {run_orders} ok]} {
  puts "FAIL pin orders: $ok"
  exit 1
}
exit [expr {$ok ? 0 : 1}]
