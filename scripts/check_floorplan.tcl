set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
set placed_def [file normalize [setting_from_env PLACED_DEF $RESULTS_DIR/place.def]]
set floorplan_def [file normalize [setting_from_env FLOORPLAN_DEF $RESULTS_DIR/1_floorplan.def]]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# OpenROAD cannot read the layout stages' databases, which are written in a
# newer schema, so the floorplan is read from the DEF written beside them, into
# a database of its own next to the placed layout.
proc read_floorplan {def} {
  global TECH_LEF SC_LEF ADDITIONAL_LEFS
  if {![file exists $def]} {
    error "no floorplan DEF at $def"
  }
  set db [odb::dbDatabase_create]
  foreach lef [concat [list $TECH_LEF $SC_LEF] $ADDITIONAL_LEFS] {
    odb::read_lef $db $lef
  }
  if {[odb::read_def [$db getTech] $def] eq "NULL" || [$db getChip] eq "NULL"} {
    error "could not read the floorplan DEF $def"
  }
  return [[$db getChip] getBlock]
}

proc start_utilization {def} {
  set block [read_floorplan $def]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "the floorplan DEF $def has no core rows"
  }
  set cell_area 0.0
  set macro_area 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
              || [regexp {tap|fill|decap} [$master getName]]} {
      incr left_out
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area $left_out]
}

proc run_checks {} {
  global placed_def floorplan_def MACRO_MASTER MACRO_WING_BANKS MACRO_HALO_X MACRO_HALO_Y CORE_UTILIZATION
  global CORE_UTILIZATION_TOLERANCE DIE_AREA CORE_AREA GROUP_BAND_HEIGHT LINK_GROUPS LINKS_PER_GROUP
  global MACRO_SPACING SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

  # DESIGN
  if {![file exists $placed_def]} {
    error "no placed DEF at $placed_def"
  }
  read_libraries
  read_def $placed_def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set die_ok 1
  foreach have $die_box want $DIE_AREA {
    if {abs($have - $want) > 0.005} {
      set die_ok 0
    }
  }
  result die $die_ok "die $die_box um, planned $DIE_AREA"

  set core [$block getCoreArea]
  lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
  set core_ok 1
  foreach have [list $core_x0 $core_y0 $core_x1 $core_y1] want $CORE_AREA {
    if {abs($have - $want) > 0.005} {
      set core_ok 0
    }
  }
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  result core $core_ok [format "core %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]

  # UTILIZATION
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

  # The limit holds the floorplan's starting figure, the synthesized cells and
  # the macros before taps, placement and repair. The placed figure is only
  # reported, since repair adds buffers after the floorplan.
  if {[catch {start_utilization $floorplan_def} start]} {
    result start_utilization 0 $start
  } else {
    lassign $start start_figure start_cells start_macros start_core left_out
    result start_utilization [expr {abs($start_figure - $CORE_UTILIZATION) <= $CORE_UTILIZATION_TOLERANCE}] \
      [format "%.1f%% of the core at the floorplan (cells %.3f mm2, macros %.3f mm2, core %.3f mm2,\
 %d tap and fill cells left out), planned %s +- %s points" $start_figure [expr {$start_cells / 1e6}] \
        [expr {$start_macros / 1e6}] [expr {$start_core / 1e6}] $left_out $CORE_UTILIZATION $CORE_UTILIZATION_TOLERANCE]
  }
  puts [format "placed utilization: %.1f%% of the core after placement (cells %.3f mm2 with the tap cells,\
 macros %.3f mm2), for information" $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

  # BANKS
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} {
      lappend banks $inst
    }
  }
  set expected [expr {2 * $MACRO_WING_BANKS}]
  result bank_count [expr {[llength $banks] == $expected}] "[llength $banks] instances of $MACRO_MASTER, planned $expected"
  set seen {}
  set boxes {}
  set numbered {}
  foreach inst $banks {
    lappend numbered [list [bank_index [$inst getName]] $inst]
  }
  set banks {}
  foreach pair [lsort -integer -index 0 $numbered] {
    lappend banks [lindex $pair 1]
  }
  foreach inst $banks {
    set name [$inst getName]
    set index [bank_index $name]
    if {$index < 0 || $index >= $expected || $index in $seen} {
      result bank_name 0 "$name has no bank number of its own"
      continue
    }
    lappend seen $index
    lassign [bank_place $index] x y orient
    set box [$inst getBBox]
    set have_x [um [$box xMin]]
    set have_y [um [$box yMin]]
    set have_orient [$inst getOrient]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result bank_$index [expr {abs($have_x - $x) < 0.003 && abs($have_y - $y) < 0.003 && $have_orient eq $orient && $fixed}] \
      [format "%s at (%.3f, %.3f) %s %s, planned (%.3f, %.3f) %s" $name $have_x $have_y $have_orient \
        [$inst getPlacementStatus] $x $y $orient]
    lappend boxes $index [list $have_x $have_y [um [$box xMax]] [um [$box yMax]]]
  }

  # KEEP-OUTS
  # Every bank keeps its spacing to the core edge and to the next bank, stands
  # clear of the group band, and no cell lies in its halo.
  set spacing_faults {}
  foreach {index box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 - $core_x0 < $MACRO_SPACING - 0.01 || $core_x1 - $x1 < $MACRO_SPACING - 0.01} {
      lappend spacing_faults "bank $index is nearer than $MACRO_SPACING um to the core edge"
    }
    if {$y0 < $core_y0 + $GROUP_BAND_HEIGHT} {
      lappend spacing_faults "bank $index reaches into the group band"
    }
    foreach {other other_box} $boxes {
      if {$other == $index} {
        continue
      }
      lassign $other_box ox0 oy0 ox1 oy1
      if {$ox0 < $x1 + $MACRO_SPACING - 0.01 && $ox1 > $x0 - $MACRO_SPACING + 0.01
          && $oy0 < $y1 + $MACRO_HALO_Y && $oy1 > $y0 - $MACRO_HALO_Y} {
        lappend spacing_faults "banks [lsort -integer [list $index $other]] are closer than $MACRO_SPACING um"
      }
    }
  }
  result bank_spacing [expr {[llength $spacing_faults] == 0}] \
    [expr {[llength $spacing_faults] ? [join [lsort -unique $spacing_faults] "; "] : "$MACRO_SPACING um beside every bank and from the core edge"}]

  set intruders 0
  set first_intruder ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set cx0 [um [$box xMin]]
    set cy0 [um [$box yMin]]
    set cx1 [um [$box xMax]]
    set cy1 [um [$box yMax]]
    foreach {index bank_box} $boxes {
      lassign $bank_box x0 y0 x1 y1
      if {$cx0 < $x1 + $MACRO_HALO_X && $cx1 > $x0 - $MACRO_HALO_X && $cy0 < $y1 + $MACRO_HALO_Y && $cy1 > $y0 - $MACRO_HALO_Y} {
        incr intruders
        if {$first_intruder eq ""} {
          set first_intruder "[$inst getName] by bank $index"
        }
        break
      }
    }
  }
  result keep_out [expr {$intruders == 0}] \
    [string trim "$intruders cells inside the halos ($MACRO_HALO_X um beside, $MACRO_HALO_Y um above and below each bank) $first_intruder"]

  # PINS
  set pin_faults {}
  set checked 0
  proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      return {}
    }
    set box [[lindex $pins 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
  proc pin_side {place die} {
    lassign $place x y x0 y0 x1 y1
    lassign $die die_x0 die_y0 die_x1 die_y1
    if {abs($y0 - $die_y0) < 0.01} { return bottom }
    if {abs($y1 - $die_y1) < 0.01} { return top }
    if {abs($x0 - $die_x0) < 0.01} { return left }
    if {abs($x1 - $die_x1) < 0.01} { return right }
    return inside
  }
  # Every signal pin must stand on its edge at the place that the pin plan
  # gives it, which holds the order along each edge.
  array set planned {}
  foreach pin [pin_plan] {
    lassign $pin name want_side position
    set planned($name) [list $want_side $position]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set place [pin_place $bterm]
    if {$place eq ""} {
      lappend pin_faults "$name has no pin shape"
      continue
    }
    if {![info exists planned($name)]} {
      lappend pin_faults "$name is in no pin group of the plan"
      continue
    }
    lassign $planned($name) want_side position
    set side [pin_side $place $DIE_AREA]
    set along [expr {$want_side eq "left" ? [lindex $place 1] : [lindex $place 0]}]
    incr checked
    if {$side ne $want_side} {
      lappend pin_faults "$name on the $side edge, planned $want_side"
    } elseif {abs($along - $position) > 0.005} {
      lappend pin_faults [format "%s at %.2f um along the %s edge, planned %.2f" $name $along $side $position]
    }
  }
  if {$checked != [array size planned]} {
    lappend pin_faults "$checked signal pins in the layout, [array size planned] in the plan"
  }
  result pins [expr {[llength $pin_faults] == 0 && $checked > 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults: [join [lrange $pin_faults 0 4] {; }]" : "$checked signal pins at their planned places, in the planned order"}]

  # SCAN
  set plain_flops {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
      lappend plain_flops [$inst getName]
    } elseif {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
      incr scan_flops
    }
  }
  set registers [sta::all_registers -cells -edge_triggered]
  set registers_without_scan 0
  set flop_registers 0
  foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    incr flop_registers
    if {[$inst findITerm SCE] eq "NULL"} {
      incr registers_without_scan
    }
  }
  set examples [expr {[llength $plain_flops] ? " ([join [lrange $plain_flops 0 2] {, }])" : ""}]
  result scan_flops [expr {[llength $plain_flops] == 0 && $registers_without_scan == 0 && $scan_flops > 0}] \
    "$scan_flops scan flip-flops, [llength $plain_flops] plain flip-flops by name$examples,\
 $registers_without_scan of $flop_registers edge-triggered cell registers without a scan input"

  # A chain starts at a scan_in port and runs from SCD pin to SCD pin. The
  # port's net may pass buffers and inverter pairs on its way, which repair
  # adds after stitching, but no logic. A chain whose first flip-flop stands
  # 2 mm from the port passed eight such cells in run 49.
  set chains 0
  set scan_inputs 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
      continue
    }
    incr scan_inputs
    set net [$bterm getNet]
    set inverted 0
    for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          if {!$inverted} {
            incr chains
          }
          set next NULL
          set hop 16
          break
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf)_[0-9]+$} $master]} {
          set next [[[$iterm getInst] findITerm X] getNet]
        } elseif {[regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} $master]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
          set inverted [expr {!$inverted}]
        }
      }
      set net $next
    }
  }
  if {$chains == 0} {
    result scan_chains 1 "not stitched yet: no scan_in port reaches an SCD pin"
  } else {
    result scan_chains [expr {$chains == $scan_inputs && $chains == $SCAN_CHAINS}] \
      "$chains chains start at the $scan_inputs scan_in ports, planned $SCAN_CHAINS"
  }

  # ROUTING LAYERS
  set tech [ord::get_db_tech]
  set min_level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
  set max_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
          incr high_pins
        }
      }
    }
  }
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $max_level} {
        incr high_wires
        break
      }
    }
  }
  result routing_layers [expr {$MIN_ROUTING_LAYER eq "met1" && $MAX_ROUTING_LAYER eq "met4" && $high_pins == 0 && $high_wires == 0}] \
    "signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER in the settings, $high_pins signal pin shapes and $high_wires nets above it"

  # SUPPLY PINS
  set supply_pins 0
  set supply_off_met5 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "met5"} {
          incr supply_off_met5
        }
      }
    }
  }
  result supply_pins [expr {$supply_pins > 0 && $supply_off_met5 == 0}] "$supply_pins supply pin shapes, $supply_off_met5 of them off met5"
}

if {[catch run_checks message]} {
  puts "FAIL check_floorplan: could not finish: $message"
  incr failures
}
puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
