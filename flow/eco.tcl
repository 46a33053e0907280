source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries {ss ff}
# A round reads the routed layout or the last round's, and its timing comes
# from a fresh extraction. Within one session the timer kept the first
# extraction after the repair, so each round runs in a session of its own.
set eco_from [setting_from_env ECO_FROM 5_balance]
set eco_to [setting_from_env ECO_TO 5_eco]
# A full round mends slew and load, setup and hold with new buffers where it
# needs them. A sizing round only resizes and swaps pins for setup and adds
# hold buffers, so the nets keep the routes that were extracted: in runs 24
# and 25 the full first round re-laid the worst paths, foresaw +0.05 to
# +0.09 ns on them and routed -1.23 and -1.38 ns, where the sizing round
# of run 25 met setup at +0.062 ns. A design round mends slew and load with
# buffers and then repairs setup and hold as a sizing round does. Sizing and
# design rounds first size the buffers of long nets to the plan and the
# drivers of nets over their slew limit one size up (flow/eco_paths.tcl), so
# that a design round buffers only what sizing cannot mend.
set eco_kind [setting_from_env ECO_KIND sizing]
if {$eco_kind ni {full sizing design}} {
  error "ECO_KIND must be full, sizing or design, not '$eco_kind'"
}
puts "eco: $eco_kind round from $eco_from to $eco_to"
read_db $RESULTS_DIR/$eco_from.odb
set block [ord::get_db_block]
set_dont_use [concat $DONT_USE_CELLS $ECO_DONT_USE]
set_wire_values

# PARASITICS
# The slow scenes take the routed wires at maximum RC and the fast ones at
# minimum RC, as sign-off reads them. flow/extract.tcl writes both from the
# DEF of the layout that this round starts from, as ECO_FROM.max.spef and
# ECO_FROM.min.spef.
foreach name {max min} {
  set spef $RESULTS_DIR/$eco_from.$name.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $RESULTS_DIR/$eco_from.def]} {
    error "$spef is missing or older than $eco_from.def"
  }
  read_spef -name $name $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set modes {}
foreach {mode sdc} $SDC_FILES {
  read_sdc -mode $mode $sdc
  define_scene ss_$mode -mode $mode -liberty [concat [list [dict get $CORNER_LIBS ss]] $ADDITIONAL_LIBS] -spef max
  define_scene ff_$mode -mode $mode -liberty [concat [list [dict get $CORNER_LIBS ff]] $ADDITIONAL_LIBS] -spef min
  lappend modes $mode
}
read_mode_constraints $modes
foreach name {max min} {
  read_spef -name $name $RESULTS_DIR/$eco_from.$name.spef
}

proc report_eco_timing {stage} {
  global modes
  foreach mode $modes {
    foreach corner {ss ff} {
      set scene ${corner}_$mode
      puts [format "timing %s %s at %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $mode $corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
}
report_eco_timing "before $eco_to"

# PATHS TO REPAIR
# The endpoints under the setup margin at ss, up to ECO_ESTIMATE_PATHS of the
# worst in each mode, with their slack before the repair. Their slack after
# the repair, on its estimates, goes to ECO_TO.estimate, which the judge of
# the routed round reads beside the extracted slack.
set repair_ends {}
foreach mode $modes {
  foreach path [find_timing_paths -path_delay max -scenes ss_$mode -group_path_count $ECO_ESTIMATE_PATHS \
      -endpoint_path_count 1 -slack_max $ECO_SETUP_MARGIN] {
    lappend repair_ends [list [get_full_name [get_property $path endpoint]] ss_$mode [get_property $path slack]]
  }
}
puts "eco: [llength $repair_ends] endpoints under the setup margin of $ECO_SETUP_MARGIN ns at ss"

# SLOW REPAIR BUFFERS
# A buffer that an earlier round placed badly is taken out, so that this
# round's repair lays its net again.
set slow [expr {$eco_kind eq "full" ? [slow_repair_buffers $ECO_BUFFER_BOUND] : {}}]
foreach item [lrange $slow 0 9] {
  lassign $item inst delay
  puts [format "eco: slow repair buffer %s (%s) %.3f ns" [$inst getName] [[$inst getMaster] getName] $delay]
}
set rejoined {}
foreach item $slow {
  foreach iterm [[lindex $item 0] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend rejoined [[$iterm getNet] getName]
    }
  }
}
if {[llength $slow]} {
  remove_buffers {*}[lmap item $slow {[lindex $item 0] getName}]
}
puts "eco: [llength $slow] repair buffers over $ECO_BUFFER_BOUND ns taken out"

# CELLS BEFORE THE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CONTROL NETS
# scan_en and test_mode are constant in both modes, so the timer gives their
# nets no slew and repair passes them by. With their case analysis lifted for
# this one repair, the slew of their buffer trees is mended too (3.7 ns at ss
# on clock gate SCE pins before).
global_route -start_incremental
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports [list $SCAN_ENABLE_PORT test_mode]]
}
set_mode [lindex $modes 0]
if {$eco_kind ne "sizing"} {
  repair_design -case_ports
}
read_mode_constraints $modes

# PORT BUFFERS
# Setup repair in the earlier stages took out some port buffers, so every
# switching port that meets logic directly gets one again, beside its pin and
# ahead of the repair that times it. Buffers, inverters and delay cells count
# as buffers, and antenna diodes on a port net are no logic.
proc plain_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *diode* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal] && ![plain_buffer $inst]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![plain_buffer $inst]} {
      set bare 1
    }
  }
  if {$bare} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max([ord::dbu_to_microns [$pin_box xMin]], $core_x0), $core_x1 - 5)}]
    set y [expr {min(max([ord::dbu_to_microns [$pin_box yMin]], $core_y0), $core_y1 - 3)}]
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $PORT_BUFFER \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net
    incr restored
  }
}
puts "eco: $restored port buffers put back"

# REPAIR
# Slew and load first, then setup and hold in every scene. The hold margin
# covers the change from these estimates to the final extraction. No buffer
# is taken out, so the port buffers stay.
# The repair moves no cell that it does not change and places nothing
# again: in run 22, with cell moves and placing again, the first round laid
# 14,666 nets again and its slack fell from -1.267 to -1.552 ns at ss.
if {$eco_kind eq "full"} {
  repair_design -case_ports
  size_long_net_buffers eco_full
  repair_timing -setup -hold -skip_buffer_removal -skip_cell_moves -skip_placing_again \
    -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN
} else {
  size_long_net_buffers eco_$eco_kind
  size_for_slew eco_$eco_kind
  if {$eco_kind eq "design"} {
    release_slow_dont_touch_nets
    repair_design -case_ports
    size_long_net_buffers eco_design_buffers
  }
  repair_timing -setup -hold -sequence {size swap} -skip_buffer_removal -skip_placing_again \
    -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN
}
repeat_long_nets eco

# ANTENNAS
# tools/eco_rounds.sh runs the strict antenna check (flow/antenna_check.tcl)
# on the layout that the round starts from; each pin that it lists gets a
# diode and its net is laid again.
set strict_report $RESULTS_DIR/$eco_from.antennas
if {![file exists $strict_report.count] || [file mtime $strict_report.count] < [file mtime $RESULTS_DIR/$eco_from.def]} {
  error "$strict_report.count is missing or older than $eco_from.def"
}
set antenna_nets [add_antenna_diodes $strict_report sky130_fd_sc_hd__diode_2 antenna_$eco_to]

# The guard's bad case (make eco-bad) makes the round worse here.
set after_repair [setting_from_env ECO_AFTER_REPAIR ""]
if {$after_repair ne ""} {
  puts "eco: sourcing $after_repair after the repair"
  source $after_repair
}

set channel [open $RESULTS_DIR/$eco_to.estimate.part w]
puts $channel "# endpoint scene slack_before slack_estimated (ns), setup at ss after the repair of $eco_to"
foreach item $repair_ends {
  lassign $item pin scene slack_before
  set path [lindex [find_timing_paths -to [endpoint_object $pin] -path_delay max -scenes $scene -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path to $pin in $scene after the repair"
  }
  puts $channel [format "%s %s %.4f %.4f" $pin $scene $slack_before [get_property $path slack]]
}
close $channel
file rename -force $RESULTS_DIR/$eco_to.estimate.part $RESULTS_DIR/$eco_to.estimate
report_eco_timing "estimated $eco_to"

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move. A cell that the repair moved without resizing it is not locked
# either: in run 49 a nor2_1 pushed one row up against a tie cell was locked
# there, and the padding check failed the round.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells keep a site free on each side, as the tie cells do: legalized
# against a tie cell, a new cell broke the implant spacing (npc.2) twice in
# run 9. Padding the resized cells too moved so many neighbours that each
# round routed 15,000 nets again.
set moved [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}
}]
join_fences
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[llength $moved]} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
# Where the padding of every new cell cannot be kept among the cells locked
# in place, the new cells give up their padding and are legalized again; the
# tie cells keep theirs.
if {[catch {check_placement} message]} {
  puts "eco: the padding of the new cells could not be kept ($message), legalized again without it"
  set_placement_padding -instances [get_cells $moved] -left 0 -right 0
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Run 52's second round still broke one cell's padding with the new cells
# unpadded, so the whole layout is legalized once more with every cell free.
if {[catch {check_placement -verbose} message]} {
  puts "eco: the placement check failed with the unchanged cells locked ($message), legalized again with every cell free"
  detailed_placement
}
check_placement

# The wires of every net on a new, resized or moved cell are taken up, so the
# router lays them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach name [concat $rejoined $::slew_reroute_nets $antenna_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $REPORTS_DIR/eco_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -bridge_antennas \
  -verbose 1

# CHECKS
set antenna_count [check_antennas -report_file $REPORTS_DIR/eco_antennas.rpt]
puts "antenna violations after the eco: $antenna_count"
drt::check_drc -output_file $REPORTS_DIR/eco_check_drc.rpt
set drc_count 0
set channel [open $REPORTS_DIR/eco_check_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match -nocase "*violation type*" $line]} {
    incr drc_count
  }
}
close $channel
if {$drc_count == 0 && [file size $REPORTS_DIR/eco_check_drc.rpt] > 0} {
  error "cannot count the violations in $REPORTS_DIR/eco_check_drc.rpt"
}
puts "detailed route violations: $drc_count"
set open_count [check_wiring]
puts "wiring faults: $open_count"

# RESULTS
write_db $RESULTS_DIR/$eco_to.odb
write_def $RESULTS_DIR/$eco_to.def
