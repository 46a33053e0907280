source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries
read_db $RESULTS_DIR/4_cts.odb

# CONSTRAINTS
set ::clock_tree_built 1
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
  read_mode_constraints $modes
}
set_wire_values

# GLOBAL ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# INPUT PORT DIODES
# Each input port's first cell gets a diode beside its input pin, so that any
# later route of the port net stays within the antenna limit. The router's
# bridges on these nets were lost when the ECO routed them again (77 port nets
# over the limit in run 48), and moving the port buffers to their pins would
# change the clock stage's placement. The named port buffers stand at their
# pins already.

# Every cell placed so far is locked, so that only the diodes move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set port_diodes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [dict exists $NAMED_PORT_BUFFERS [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master port_diode_[llength $port_diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend port_diodes $diode
  }
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "input port diodes: [llength $port_diodes]"

# The detailed router clears what overflow is left, so the global route is
# allowed to end with some. The last figure that the log gives is kept for the
# run record.
tee -file $REPORTS_DIR/route_global.log \
  [list global_route -allow_congestion -verbose -congestion_report_file $REPORTS_DIR/route_congestion.rpt]

set overflow_edges 0
set overflow_tracks 0
set channel [open $REPORTS_DIR/route_global.log]
foreach line [split [read $channel] \n] {
  regexp {Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges} $line -> overflow_tracks overflow_edges
  regexp {([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> overflow_edges overflow_tracks
}
close $channel
puts "global route overflow: $overflow_tracks tracks on $overflow_edges gcell edges"

# ANTENNAS
# The SRAM LEF that the libraries read is the run-time copy with a gate area on
# every input, so nets into the banks are judged as well. The margin of 30%
# leaves room for the wire that detailed routing adds. Repair uses diodes and
# metal bridges only, so that the netlist gains no repeaters or dummy loads.
# The spur nets of the clock run up to 1 mm into a single clone's clock pin.
# The clock stage sets them dont_touch, which keeps diodes off them too (two
# violations in run 18), so they are released for the antenna repair alone.
set spur_nets [get_nets -quiet spur_*_net]
unset_dont_touch $spur_nets
set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 30]
puts "antenna repair after global route: $diodes diodes"
check_placement

# DETAILED ROUTE
proc route_in_detail {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORTS_DIR
  detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $REPORTS_DIR/route_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -bridge_antennas \
    -verbose 1
}
route_in_detail

# The sign-off checker counts more metal on long met3 and met4 runs than the
# router's own check does (3,308 against 1,200 on clk_ring, whose limit is
# 2,774), so the routed nets are repaired again down to 30% of each limit, by
# bridges first and diodes for the rest, and routed once more.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 70
set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 70]
puts "antenna repair after detailed route: $diodes diodes"
set_dont_touch $spur_nets
check_placement
route_in_detail

# CHECKS
set antenna_count [check_antennas -report_file $REPORTS_DIR/route_antennas.rpt]
puts "antenna violations after detailed route: $antenna_count"
drt::check_drc -output_file $REPORTS_DIR/route_check_drc.rpt
set drc_count 0
set channel [open $REPORTS_DIR/route_check_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match -nocase "*violation type*" $line]} {
    incr drc_count
  }
}
close $channel
if {$drc_count == 0 && [file size $REPORTS_DIR/route_check_drc.rpt] > 0} {
  error "cannot count the violations in $REPORTS_DIR/route_check_drc.rpt"
}
puts "detailed route violations: $drc_count"
set open_count [check_wiring]
puts "wiring faults: $open_count"

# RESULTS
# Both are written ahead of extraction, which drops the router's patches.
write_db $RESULTS_DIR/5_route.odb
write_def $RESULTS_DIR/5_route.def

# TIMING AT SS
define_process_corner -ext_model_index 0 max
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
foreach mode $modes {
  set scene ss_$mode
  puts [format "timing %s at ss after route: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded > $REPORTS_DIR/route_timing_$mode.rpt
}
