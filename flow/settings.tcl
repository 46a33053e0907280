# DESIGN
set DESIGN_NAME cordelia_tcc
set PLATFORM sky130hd
set FLOW_ROOT [file normalize [file join [file dirname [info script]] ..]]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set NUM_CORES [setting_from_env NUM_CORES 8]
set NETLIST [file normalize [setting_from_env NETLIST $FLOW_ROOT/build/synth/$DESIGN_NAME.v]]
set RESULTS_DIR [file normalize [setting_from_env RESULTS_DIR $FLOW_ROOT/build/pnr]]
set REPORTS_DIR $RESULTS_DIR/reports

# LIBRARIES
set PDK_DIR $::env(PDK_ROOT)/sky130A/libs.ref
# The layout reads the kit's LEF views as the flow platform ships them, which
# sign-off reads too. The kit's own cell LEF gives the diode a gate area as
# well, which lowered every antenna ratio that the router checked, so 205 nets
# passed there and failed at sign-off.
set PLATFORM_DIR [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set MACRO_MASTER sky130_sram_1kbyte_1rw1r_32x256_8
# The SRAM views are the run-time copies that synthesis and sign-off use: the
# LEF with antenna gate areas, the typical Liberty without the 0.04 ns pin limit,
# which also stands in at the slow corner.
set VIEWS_DIR [file normalize [setting_from_env VIEWS_DIR $FLOW_ROOT/build/views]]
set ADDITIONAL_LEFS [list $VIEWS_DIR/$MACRO_MASTER.lef]
set CORNER_LIBS [dict create \
  ss $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set LIB_FILES [list [dict get $CORNER_LIBS ss]]
set ADDITIONAL_LIBS [list $VIEWS_DIR/$MACRO_MASTER.lib]
# and2_0 abutting an o21ai breaks npc.2, so synthesis and every repair leave it out.
set DONT_USE_CELLS {
  sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlclkp_*
}

# FLOORPLAN
# The core holds the synthesized cells and banks at 53% starting utilization,
# within the specification's 54 +-2%. It is 200 um narrower than the first
# outline, all of it taken from the bank spacing in the wings, where the clock
# stage's global route has no overflow outside the read channel. Narrowing the
# centre column instead (run 48) doubled that overflow and left the ECO with
# shorts where the read channel meets the centre. Spacing of 25 um (run 49)
# reached 54% but left the scan stage's repair at -2.91 ns; 35 and 44 um both
# placed with +0.36 ns after scan. The core's width is a whole number of
# sites.
set DIE_AREA {0 0 4770.04 1262}
set CORE_AREA {10.12 10.88 4759.16 1251.2}
set PLACE_SITE unithd
set CORE_UTILIZATION 54
set CORE_UTILIZATION_TOLERANCE 2
set GROUP_BAND_HEIGHT 190
set MACRO_WIDTH 479.78
set MACRO_HEIGHT 397.5
# Each bank keeps 35 um on both sides and from the core edge for the routes
# to its met3 side pins (addr0, csb0 and web0 west, addr1 and csb1 east).
set MACRO_SPACING 35
set MACRO_WING_BANKS 6
# Each SRAM top edge is pulled down to 0.8 um above a 6.9 um grid line,
# because SRAM tops at other offsets from that grid have overflowed the global
# router on this kit.
set MACRO_TOP_GRID 6.9
set MACRO_TOP_OFFSET 0.8
set MACRO_HALO_X $MACRO_SPACING
set MACRO_HALO_Y 4
set ROW_MIN_WIDTH 14
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14

# PINS
set IO_PLACER_H met3
set IO_PLACER_V met2
set LINKS_PER_GROUP 6
set LINK_GROUPS 4
set LINK_PIN_PITCH 4.14      ;# nine met2 tracks
set SOUTH_MIDDLE_PITCH 1.38  ;# three met2 tracks
set NORTH_PIN_PITCH 8.28     ;# eighteen met2 tracks
set WEST_PIN_PITCH 5.44      ;# eight met3 tracks
set WEST_PIN_START 40.46
set PIN_TRACK_OFFSET_V 0.23
set PIN_TRACK_PITCH_V 0.46
set PIN_TRACK_OFFSET_H 0.34
set PIN_TRACK_PITCH_H 0.68
set PIN_SIZE_V {0.14 0.485}
set PIN_SIZE_H {0.8 0.3}

# PIN ORDER
# Every signal pin has a set place, so that the receiver block, the
# serializers and the ring neighbours can rely on it. South, west to east:
# each link in its 1/24 of the edge, its valid first, then word bits 0 to 31,
# and the clock, test and scan pins at the middle with clk_core at the exact
# middle. North: frame_strobe, then frame_data bits 0 to 191, centred. West,
# south to north: the ring clock, reset, input and output ports. Returns
# {name side position} in order, positions in um along the edge.
proc pin_plan {} {
  global CORE_AREA LINK_GROUPS LINKS_PER_GROUP LINK_PIN_PITCH SOUTH_MIDDLE_PITCH NORTH_PIN_PITCH
  global WEST_PIN_PITCH WEST_PIN_START PIN_TRACK_OFFSET_V PIN_TRACK_PITCH_V PIN_TRACK_OFFSET_H PIN_TRACK_PITCH_H
  lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
  set on_v [list apply {{offset pitch x} {format %.2f [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]}} $PIN_TRACK_OFFSET_V $PIN_TRACK_PITCH_V]
  set on_h [list apply {{offset pitch y} {format %.2f [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]}} $PIN_TRACK_OFFSET_H $PIN_TRACK_PITCH_H]
  set plan {}

  # SOUTH: LINKS
  set links [expr {$LINK_GROUPS * $LINKS_PER_GROUP}]
  set link_span [expr {($core_x1 - $core_x0) / $links}]
  set margin [expr {($link_span - 32 * $LINK_PIN_PITCH) / 2.0}]
  for {set link 0} {$link < $links} {incr link} {
    set begin [expr {$core_x0 + $link * $link_span + $margin}]
    lappend plan [list link_valid\[$link\] bottom [{*}$on_v $begin]]
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend plan [list link_word\[[expr {32 * $link + $bit}]\] bottom [{*}$on_v [expr {$begin + ($bit + 1) * $LINK_PIN_PITCH}]]]
    }
  }

  # SOUTH: CLOCK, RESET, TEST AND SCAN
  set middle_order {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend middle_order scan_in\[$chain\]
  }
  lappend middle_order scan_en test_mode clk_scan clk_core rst_core_n
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend middle_order scan_out\[$chain\]
  }
  set middle [{*}$on_v [expr {($core_x0 + $core_x1) / 2.0}]]
  set core_index [lsearch -exact $middle_order clk_core]
  foreach name $middle_order index [lsearch -all $middle_order *] {
    lappend plan [list $name bottom [{*}$on_v [expr {$middle + ($index - $core_index) * $SOUTH_MIDDLE_PITCH}]]]
  }

  # NORTH
  set north_begin [expr {($core_x0 + $core_x1) / 2.0 - 96 * $NORTH_PIN_PITCH}]
  lappend plan [list frame_strobe top [{*}$on_v $north_begin]]
  for {set bit 0} {$bit < 192} {incr bit} {
    lappend plan [list frame_data\[$bit\] top [{*}$on_v [expr {$north_begin + ($bit + 1) * $NORTH_PIN_PITCH}]]]
  }

  # WEST
  set west_order {clk_ring rst_ring_n ring_in_strobe}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend west_order ring_in_data\[$bit\]
  }
  lappend west_order ring_out_strobe
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend west_order ring_out_data\[$bit\]
  }
  foreach name $west_order index [lsearch -all $west_order *] {
    lappend plan [list $name left [{*}$on_h [expr {$WEST_PIN_START + $index * $WEST_PIN_PITCH}]]]
  }
  return $plan
}

# POWER GRID
set POWER_NET VDD
set GROUND_NET VSS
set PDN_RAIL_WIDTH 0.48
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 55.2
set PDN_MET4_OFFSET 27.6
set PDN_MET5_WIDTH 1.6
set PDN_MET5_PITCH 27.6
set PDN_MET5_OFFSET 13.8
set PDN_MACRO_HALO 2

# SCAN
set SCAN_ENABLE_PORT scan_en
set SCAN_CHAINS 16
set SCAN_LOCKUP_CELL sky130_fd_sc_hd__dlxtn_1
set SCAN_STRIP_HEIGHT 25
set SCAN_BUFFER_CELL sky130_fd_sc_hd__buf_2
set SCAN_BUFFER_DISTANCE 60

# PLACEMENT
set PLACE_DENSITY 0.55
set PORT_BUFFER sky130_fd_sc_hd__buf_4
set NAMED_PORT_BUFFERS {
  clk_core  sky130_fd_sc_hd__clkbuf_8
  clk_scan  sky130_fd_sc_hd__clkbuf_8
  clk_ring  sky130_fd_sc_hd__clkbuf_8
  test_mode sky130_fd_sc_hd__buf_4
  scan_en   sky130_fd_sc_hd__buf_4
}
set MAX_FANOUT 24

# LONG NETS
# flow/repeater_plan.tcl (generated by scripts/repeater_plan.py) gives each
# buffer size the longest wire on the plan's layer that it drives within
# 0.5 ns of slew at ss, from the Liberty tables and the layer's RC with
# extracted capacitance, and the plan's repeater: buf_12 every 850 um of
# met3. Repair puts repeaters on wires longer than the buf_8 pitch (595 um).
# Without a bound, a single buf_4 drove 2 mm from group 3 to the timer in
# 1.83 ns at ss (run 19). A net that still spans more than the plan's pitch
# is then driven by the plan's repeater. The rule runs after every repair of
# placement, scan, clock tree and ECO, so that no buffer below size 4 drives
# a wire over the pitch (run 22's ECO re-laid such nets with buffers of 1.1
# to 1.3 ns). With the rule at the buf_4 pitch (345 um) it changed 6,000 to
# 8,600 drivers a stage, raised the clock stage's overflow from 8,227 to
# 10,504 tracks and the routed miss from 0.99 to 1.48 ns (run 23's first
# layout), so it holds at the plan's pitch.
source [file join [file dirname [info script]] repeater_plan.tcl]
set LONG_NET_LAYER $SIGNAL_REPEATER_LAYER
set LONG_NET_CELLS {}
foreach cell [dict keys [dict get $REPEATER_PLAN $LONG_NET_LAYER]] {
  if {[regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} $cell -> size] && $size <= 12} {
    lappend LONG_NET_CELLS [list $cell [dict get $REPEATER_PLAN $LONG_NET_LAYER $cell pitch_um]]
  }
}
set LONG_NET_CELLS [lsort -real -index 1 $LONG_NET_CELLS]
set LONG_NET_SPAN $SIGNAL_REPEATER_PITCH
set MAX_WIRE_LENGTH [dict get $REPEATER_PLAN $LONG_NET_LAYER sky130_fd_sc_hd__buf_8 pitch_um]
set PLACE_SETUP_MARGIN 0.1
set GPL_ROUTABILITY_DRIVEN 1
set PLACE_SEED 1
# Read data registers stand this far into the read channel from their bank.
set READ_CAPTURE_GAP 6
set GATE_TAPS {
  u_gate_fe0      0.125
  u_gate_fe1      0.375
  u_gate_fe2      0.625
  u_gate_fe3      0.875
  u_gate_cmp      0.5
  u_gate_bwr_west 0.25
  u_gate_bwr_east 0.75
}
set DENSITY_BIN 50

# RESET TREE
# The core reset reaches 4,303 reset pins over the whole die from a driver
# at the middle of the south edge, up to 2,500 um away. Leaves take up to
# MAX_FANOUT pins within 200 um, so that repair finds no fanout to mend
# below them. Each level above takes a few cells of the level below within a
# wider span (um). One buffer at the slow corner drives about 1,000 um of
# wire within the slew limit, so the path from the driver to the far leaves
# needs the three levels above the mids. These start at buf_16. With buf_8
# there, the noise estimate of repair gave four nets of the tree a glitch of
# over 0.6 of the supply, the worst on a root net reaching 910 um.
set RESET_TREE_LEVELS {
  24 200  sky130_fd_sc_hd__buf_8
  8  600  sky130_fd_sc_hd__buf_8
  4  1000 sky130_fd_sc_hd__buf_16
  2  2500 sky130_fd_sc_hd__buf_16
}
set RESET_ROOT_FANOUT 2
set RESET_ROOT_CELL sky130_fd_sc_hd__buf_16
set RESET_MAX_SLEW 0.5      ;# ns at ss, below the design limit of 0.75 ns

# CLOCK TREE
# Each trunk buffer stands at the start of the wire that it drives: the root
# mux to the centre (700 um) and the centre to each branch point (1,240 um),
# one stage a run. A clkbuf_16 takes about 0.3 ns at ss before its load, so
# a branch in two stages reached the tap drivers 0.22 ns later than in one
# (scripts/trunk_budget.py; run 32 at the clock stage: 5.00 against 4.77 ns
# of insertion), although its slew there fell from 0.64 to 0.41 ns. The tap
# drivers of the front-end taps stand at the branch points and drive the runs
# out to their taps (620 um). The pad chains start from estimates and are
# tuned.
set CLOCK_CORNERS {ss tt ff}
set TRUNK_BUFFER sky130_fd_sc_hd__clkbuf_16
set TRUNK_NORTH_STAGES 1
set TRUNK_BRANCH_STAGES 1
# Each branch inverts, and so does every tap driver behind it and the ring
# feed, since a clkinv_16 takes a third of a clkbuf_16's intrinsic delay
# (scripts/trunk_budget.py). The centre keeps buffers.
set TRUNK_BRANCH_CELL sky130_fd_sc_hd__clkinv_16
set RING_FEED_INVERTING sky130_fd_sc_hd__clkinv_16
set TRUNK_TAP_STAGES 0
set CLOCK_NDR_NAME clock_trunk
set CLOCK_NDR_WIDTH {met3 *2 met4 *2}
set CLOCK_NDR_SPACING {met3 *2 met4 *2}
set PAD_CELL sky130_fd_sc_hd__clkbuf_4
set PAD_CELL_DELAY 0.21
set PAD_TRIM_CELLS {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set PAD_STAGES_CENTRE 3
set PAD_STAGES_BRANCH 0
set TAP_DRIVER sky130_fd_sc_hd__clkbuf_16
# A tap driver with 16 spur buffers was slower (0.78 ns at 0.21 pF in run 21)
# and left the overflow along the read channel as it was, so it takes ten.
set TAP_DRIVER_FANOUT 10
# An inverting driver loads the branch with five times a clkbuf_16's input,
# so there are fewer of them, each with more spurs. At 14 spurs a driver the
# west branch took seven clkinv_16 inputs and reached 0.77 ns of slew at its
# far end at ss, over the 0.75 ns limit. At 19 it takes five, and the tap
# nets stay near 0.3 ns on estimates.
set TAP_DRIVER_INVERTING sky130_fd_sc_hd__clkinv_16
set TAP_DRIVER_INVERTING_FANOUT 19
set RING_PAD_STAGES 8
# The ring's shift clock runs 700 um south beside the west banks, which in
# one met4 piece broke the antenna ratio, so it has two stages.
set RING_FEED_SOUTH_STAGES 2
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
set CTS_BUFFERS {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_CLUSTER_SIZE 32
set CTS_MAX_SKEW 0.3
set TREE_CELL sky130_fd_sc_hd__clkbuf_16
# Leaves of 32 sinks gave 0.155 to 0.18 ns of clock pin slew at tt, over
# the 150 ps limit, and a single leaf over sinks a wing apart gave 0.37 ns, so
# a leaf takes at most 16 sinks within 150 um.
set TREE_LEAF_FANOUT 16
set TREE_LEAF_SPAN 150
# A root cell drives its leaf cells from beside its gate. Six leaf inputs
# (45 fF) and the wire out to a group 250 um across come to about 0.12 pF,
# which a clkbuf_16 drives in about 0.45 ns at the slow corner.
set TREE_ROOT_FANOUT 5
set TREE_ROOT_SPAN 250
# One root a clone, beside it, so that the gate drives a single short load.
set CLONE_ROOTS 1
set CLONE_SPAN 250
# Spur buffers stand at the tap, each driving the wire out to a few clones.
set SPUR_BUFFER sky130_fd_sc_hd__clkbuf_16
# A clkbuf_8 spur on a routed 0.23 pF spur gave 0.60 ns of slew and slowed its
# clone by 0.2 ns (run 20). Only an early spur takes one, as a step finer than
# a delay cell, since each spur takes the size that brings it nearest the
# target and the latest spurs set it.
set SPUR_TRIM_CELLS {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set SPUR_FANOUT 3
set SPUR_SPAN 400
set SPUR_TOLERANCE 0.05
# Sign-off holds register clock pins to 150 ps at the typical corner; the
# tree is built at the slow corner, where edges are about 1.6 times slower.
set CTS_MAX_SINK_SLEW 0.22
# Trees are brought to the latest by cells right below their roots, each
# about 0.2 ns at the slow corner.
set LEAF_PAD_CELL sky130_fd_sc_hd__clkbuf_8
set LEAF_PAD_DELAY 0.2
set LEAF_TARGET_ROUNDS 3
set LEAF_TARGET_QUANTILE 0.9
set SRAM_READ_LEAD 0.0
# Leaf cells of a tree are then brought to the latest leaf of the block by
# smaller cells, each about 0.12 ns at the slow corner.
set LEAF_BALANCE_CELL sky130_fd_sc_hd__clkbuf_2
set LEAF_BALANCE_DELAY 0.12
set LEAF_BALANCE_ROUNDS 2
set LEAF_BALANCE_SLACK 0.15
set CTS_SETUP_MARGIN 0.05
set CTS_HOLD_MARGIN 0.1

# ROUTING
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
# The eco aims a little past zero, because its estimates of the new wires come
# before the final extraction: a round that aimed at 0 ns ended at -0.04 ns.
set ECO_SETUP_MARGIN 0.05
set ECO_HOLD_MARGIN 0.05
# A repair buffer slower than this at ss is taken out at the start of the
# next round, so that the repair lays that net again, and fails the final
# stage if it is still there. Run 10 left one of 2.27 ns on an SRAM read path;
# a buffer at the 0.75 ns slew limit takes under 1 ns.
set ECO_BUFFER_BOUND 1.2
# Endpoints a mode whose estimated slack after a round's repair is compared
# with the slack on the round's extraction.
set ECO_ESTIMATE_PATHS 100
# Cells the ECO's repair may not use besides DONT_USE_CELLS. Barring buffers
# under size 4 (run 21) left 62 pins over the slew limit at sign-off, against
# three in run 20, and the slack no better, so none is barred.
set ECO_DONT_USE {}
set ROUTING_LAYER_ADJUSTMENTS {met1 0.3 met2 0.25 met3 0.1 met4 0.1}

# EXTRACTION
# The ECO rounds and the final views read parasitics that flow/extract.tcl
# writes in an OpenROAD session, with sign-off's extractor and the kit's cut
# resistances. The router's own extraction read the long clock trunk nets of
# run 17 10 to 20% lighter, and its setup slack 0.23 ns better than sign-off's.
set RC_RULES_DIR $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set RC_RULES [dict create \
  max $RC_RULES_DIR/rules.openrcx.sky130A.max.calibre \
  nom $RC_RULES_DIR/rules.openrcx.sky130A.nom.calibre \
  min $RC_RULES_DIR/rules.openrcx.sky130A.min.calibre]
set CORNER_RC [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set KIT_TECH_LEF $PDK_DIR/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# CLOCK BALANCE
# The routed leaves are balanced at ss against the latest one that no leaf
# edit can bring earlier. Leaves within the window below it stay as they are,
# and the others are brought to the slack below it. The window sets the skew
# that the stage leaves and the number of leaves that it changes: 0.25 ns
# gave 0.26 ns of skew at ss on run 17's layout, with 413 of 965 leaves
# changed.
set BALANCE_CELLS {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}
set BALANCE_LEAF_CELLS {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set BALANCE_WINDOW 0.25
set BALANCE_SLACK 0.05
set BALANCE_REACH 20         ;# um from the leaf cell to its delay cells
set BALANCE_MAX_SLEW $CTS_MAX_SINK_SLEW
set BALANCE_STEPS 4          ;# edits per leaf and round
set BALANCE_CELL_COST 0.01   ;# ns of miss that an added cell counts as
set BALANCE_ROUNDS 2
# The spurs are balanced first. Their delay cells stand up to 70 um from the
# spur buffer along the crowded read channel. A spur more than the window
# early may take a clkbuf_8 as its spur buffer, a step finer than any delay
# cell. The spurs within the window keep their clkbuf_16.
set SPUR_BALANCE_CELLS {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set SPUR_BALANCE_WINDOW 0.06
set SPUR_BALANCE_SLACK 0.04
set SPUR_BALANCE_REACH 150
set SPUR_BALANCE_CELL_COST 0.03
set SPUR_BALANCE_ROUNDS 2
# A spur buffer whose delay cell goes out takes the slew of its tap driver's
# net, which is up to 0.42 ns at ss and no sink's.
set SPUR_BALANCE_INPUT_SLEW 0.5
# Trees come next, by the cells between each gate clone and its root, which
# the legalizer left up to 160 um from the root in run 33.
set TREE_BALANCE_CELLS {sky130_fd_sc_hd__clkbuf_16}
set TREE_BALANCE_WINDOW 0.15
set TREE_BALANCE_SLACK 0.05
set TREE_BALANCE_REACH 200
set TREE_BALANCE_CELL_COST 0.02
set TREE_BALANCE_ROUNDS 2

# TIMING
set SDC_FILES [list \
  func  [setting_from_env FUNC_SDC $FLOW_ROOT/constraints/func.sdc] \
  shift [setting_from_env SHIFT_SDC $FLOW_ROOT/constraints/shift.sdc]]
set SET_RC_TCL [setting_from_env SET_RC_TCL [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/$PLATFORM/setRC.tcl]
# The platform's layer capacitances were fitted to an extraction that reads
# less than the kit's calibrated rules, which sign-off uses. On run 23's
# routed layout, 2,939 sampled signal nets had 1.49 times the wire
# capacitance at maximum RC that the placement estimate gave them (1.36 to
# 1.53 by length), and run 21's 1,240 um trunk run read 0.40 pF, so every
# estimate scales the layer capacitances by this factor. Before, the
# estimates of the clock stage were 1.3 to 1.7 ns of setup slack more hopeful
# than the routed layout (runs 22 and 23); the same flow without the scale
# routed at -2.08 ns and -190 ns TNS at ss, with it at -0.83 ns and -12 ns
# (runs 26 and 24).
set WIRE_CAP_SCALE [setting_from_env WIRE_CAP_SCALE 1.5]

# SHARED GEOMETRY
# Bank n sits in wing n / 6 (west, east); within a wing, banks 0 to 2 fill the
# lower row and 3 to 5 the upper row, west to east.
proc bank_place {index} {
  global CORE_AREA MACRO_WIDTH MACRO_HEIGHT MACRO_SPACING MACRO_WING_BANKS GROUP_BAND_HEIGHT
  global MACRO_TOP_GRID MACRO_TOP_OFFSET
  lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
  set width $MACRO_WIDTH
  set height $MACRO_HEIGHT
  set core_height [expr {$core_y1 - $core_y0}]
  set channel [expr {($core_height - $GROUP_BAND_HEIGHT - 2 * $height) / 3.0}]
  set wing [expr {$index / $MACRO_WING_BANKS}]
  set slot [expr {$index % $MACRO_WING_BANKS}]
  set row [expr {$slot / 3}]
  set column [expr {$slot % 3}]
  set wing_width [expr {3 * $width + 4 * $MACRO_SPACING}]
  if {$wing == 0} {
    set x [expr {$core_x0 + $MACRO_SPACING + $column * ($width + $MACRO_SPACING)}]
  } else {
    set x [expr {$core_x1 - $wing_width + $MACRO_SPACING + $column * ($width + $MACRO_SPACING)}]
  }
  set y [expr {$core_y0 + $GROUP_BAND_HEIGHT + $channel + $row * ($height + $channel)}]
  set top [expr {$y + $height}]
  set grid_top [expr {floor(($top - $MACRO_TOP_OFFSET) / $MACRO_TOP_GRID) * $MACRO_TOP_GRID + $MACRO_TOP_OFFSET}]
  set y [expr {round(($grid_top - $height) * 200) / 200.0}]
  set x [expr {round($x * 200) / 200.0}]
  set orient [expr {$row == 0 ? "R0" : "MX"}]
  return [list $x $y $orient]
}

proc read_channel_y {} {
  global MACRO_HEIGHT
  return [expr {([lindex [bank_place 0] 1] + $MACRO_HEIGHT + [lindex [bank_place 3] 1]) / 2.0}]
}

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

# Puts an instance on the free sites nearest to (x, y), in the row at y or up
# to three rows above or below, and fixes it there. Taking the first free
# sites eastward only moved the west trunk buffer 190 um east of the centre,
# which made the west taps 0.15 ns later than the east ones.
proc fix_on_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_x >= [$box xMin] && $target_x < [$box xMax]} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}] $row]
    }
  }
  set candidates [lrange [lsort -integer -index 0 $rows] 0 6]
  set low 1e12
  set high -1e12
  foreach item $candidates {
    set box [[lindex $item 1] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set boxes {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < $high && [$other_box yMax] > $low} {
      lappend boxes [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
    }
  }
  set best {}
  foreach item $candidates {
    lassign $item row_distance row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other_box $boxes {
      lassign $other_box other_x0 other_x1 other_y0 other_y1
      if {$other_y0 < [$box yMax] && $other_y1 > [$box yMin]} {
        lappend taken [list $other_x0 $other_x1]
      }
    }
    # Free gaps of the row between the cells that stand in it.
    set gap_start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_left span_right
      set first [expr {[$box xMin] + (($gap_start - [$box xMin] + $site - 1) / $site) * $site}]
      set last [expr {[$box xMin] + (($span_left - $width - [$box xMin]) / $site) * $site}]
      if {$last >= $first} {
        set left [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
        set left [expr {min(max($left, $first), $last)}]
        set distance [expr {abs($left - $target_x) + $row_distance}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $left $row]
        }
      }
      set gap_start [expr {max($gap_start, $span_right)}]
    }
  }
  if {![llength $best]} {
    error "no free sites for [$inst getName] near $x $y"
  }
  lassign $best distance left row
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return [expr {$left + $width}]
}

# Cells that repair and the tree builder add inside a group fence join its
# group, or the legalizer moves them out of the fence.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined added cells joined their group fence"
}

proc bank_index {name} {
  if {[regexp {u_bank_([0-9]+)([^0-9]|$)} $name -> index]} {
    return $index
  }
  return -1
}

proc read_libraries {{corners ss}} {
  global TECH_LEF SC_LEF ADDITIONAL_LEFS CORNER_LIBS ADDITIONAL_LIBS
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  foreach corner $corners {
    read_liberty [dict get $CORNER_LIBS $corner]
  }
  foreach lib $ADDITIONAL_LIBS {
    read_liberty $lib
  }
}

# The platform's technology LEF gives every cut layer 0 ohms, so each takes
# the RESISTANCE of the kit's own technology LEF, as sign-off does.
proc set_kit_cut_resistance {} {
  global KIT_TECH_LEF
  set channel [open $KIT_TECH_LEF]
  set layer ""
  set ohms [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value] && $layer ne ""} {
      dict set ohms $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    if {![dict exists $ohms [$layer getName]]} {
      error "no resistance for cut layer [$layer getName] in $KIT_TECH_LEF"
    }
    $layer setResistance [dict get $ohms [$layer getName]]
    puts "cut [$layer getName]: [dict get $ohms [$layer getName]] ohms"
  }
}

# One scene a mode and corner, named CORNER_MODE. The SRAM has only its
# typical view, which stands in at every corner.
proc read_timing_scenes {corners} {
  global SDC_FILES CORNER_LIBS ADDITIONAL_LIBS TIMING_MODES TIMING_CORNERS
  set TIMING_MODES {}
  set TIMING_CORNERS $corners
  foreach {mode sdc} $SDC_FILES {
    if {![file exists $sdc]} {
      error "no constraints for mode $mode ($sdc)"
    }
    read_sdc -mode $mode $sdc
    foreach corner $corners {
      define_scene ${corner}_$mode -mode $mode -liberty [concat [list [dict get $CORNER_LIBS $corner]] $ADDITIONAL_LIBS]
    }
    lappend TIMING_MODES $mode
  }
  read_mode_constraints $TIMING_MODES
}

# The port budgets of an SDC count from the mean clock arrival of its own
# mode, which the helper finds only in that mode's scenes. Each SDC is
# therefore read again once its scenes exist, with its mode current. Read
# only once, the shift budgets counted from an ideal clock, and hold repair
# put 6 ns of delay cells on the reset and scan inputs.
proc read_mode_constraints {modes} {
  global SDC_FILES
  foreach {mode sdc} $SDC_FILES {
    if {$mode in $modes} {
      set_mode $mode
      read_sdc -mode $mode $sdc
    }
  }
  set_mode [lindex $modes 0]
}

# Setup at the slow and typical corners, hold at the fast one.
proc report_stage_timing {stage} {
  global TIMING_MODES TIMING_CORNERS REPORTS_DIR
  foreach mode $TIMING_MODES {
    foreach corner $TIMING_CORNERS {
      set scene ${corner}_$mode
      if {$corner ne "ff"} {
        puts [format "timing %s at %s: setup WNS %.3f ns, TNS %.3f ns" $mode $corner \
          [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
      }
      if {$corner eq "ff" || [llength $TIMING_CORNERS] == 1} {
        puts [format "timing %s at %s: hold WNS %.3f ns, TNS %.3f ns" $mode $corner \
          [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
      }
    }
    set slow [lindex $TIMING_CORNERS 0]_$mode
    report_checks -path_delay max -scenes $slow -group_path_count 5 -format full_clock_expanded \
      > $REPORTS_DIR/${stage}_setup_$mode.rpt
    set fast [lindex $TIMING_CORNERS end]_$mode
    report_checks -path_delay min -scenes $fast -group_path_count 5 -format full_clock_expanded \
      > $REPORTS_DIR/${stage}_hold_$mode.rpt
  }
}

# Buffer trees of the wide control nets: scan_en, test_mode and every net
# that reaches the reset pins of the flip-flops, followed from its first cell
# that is not a buffer.
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
}

proc report_fanout_trees {} {
  global SCAN_ENABLE_PORT
  set block [ord::get_db_block]
  set roots {}
  foreach port [list $SCAN_ENABLE_PORT test_mode] {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend roots $port $net
    }
  }
  set seen {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set net [$reset getNet]
    while {1} {
      set driver [driver_of [lindex [$net getITerms] 0]]
      if {$driver eq "NULL" || ![is_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[$net getName] ni $seen} {
      lappend seen [$net getName]
      lappend roots "reset [$net getName]" $net
    }
  }
  foreach {name root} $roots {
    set buffers 0
    set sinks 0
    set widest 0
    set depth 0
    set level [list $root]
    while {[llength $level]} {
      set next {}
      foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          incr loads
          set inst [$iterm getInst]
          if {[is_buffer $inst]} {
            incr buffers
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          } else {
            incr sinks
          }
        }
        set widest [expr {max($widest, $loads)}]
      }
      incr depth
      set level $next
    }
    puts "fanout tree $name: $sinks loads, $buffers buffers in $depth levels, widest net $widest loads"
  }
}

# Global route to judge a stage by its overflow at the layer adjustments of
# the routing stage.
proc route_for_overflow {stage} {
  global ROUTING_LAYER_ADJUSTMENTS REPORTS_DIR
  foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set log $REPORTS_DIR/${stage}_global_route.log
  tee -file $log [list global_route -allow_congestion -verbose -congestion_report_file $REPORTS_DIR/${stage}_congestion.rpt]
  set edges 0
  set tracks 0
  set route_log [open $log]
  foreach line [split [read $route_log] \n] {
    regexp {([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> edges tracks
  }
  close $route_log
  puts "global route overflow: $tracks tracks on $edges gcell edges"
}

# Buffers and inverters that the repairs added, with their delay from input
# to output where it exceeds the bound, slowest first. The latest arrivals of
# all scenes are read, which are those of the slow corner.
proc latest_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

proc slow_repair_buffers {bound} {
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
        || ![regexp {^(load_slew|rebuffer|split|wire|max_cap|max_length|fanout|hold|buffer)[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set in [latest_arrival [sta::db_to_sta_pin [$inst findITerm A]]]
    set out [latest_arrival [sta::db_to_sta_pin $output]]
    if {$in ne "" && $out ne "" && $out - $in > $bound} {
      lappend slow [list $inst [expr {$out - $in}]]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

# The platform's layer values, with every layer's capacitance scaled by
# WIRE_CAP_SCALE or the given factor, then the signal and clock wire values
# again from the scaled layers.
proc set_wire_values {{scale ""}} {
  global SET_RC_TCL WIRE_CAP_SCALE
  if {$scale eq ""} {
    set scale $WIRE_CAP_SCALE
  }
  source $SET_RC_TCL
  set channel [open $SET_RC_TCL]
  set scaled 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer cap res]} {
      set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $res
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s} $line]} {
      eval $line
    }
  }
  close $channel
  if {$scaled < 5} {
    error "$SET_RC_TCL: only $scaled layers with capacitance and resistance"
  }
}

# Drives every long signal net with the plan cell for its span: the distance
# from its driver to its farthest load. A buffer or inverter is resized up to
# that size, any other driver gets the plan buffer beside its output, and the
# plan's cells and nets become dont_touch. Clock nets, dont_touch nets and
# port nets are left as they are. Prints one line and returns the count of
# cells changed and added.
proc net_span {net driver} {
  lassign [$driver getAvgXY] found x0 y0
  if {!$found} {
    return -1
  }
  set span 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set span [expr {max($span, abs([$box xMin] - $x0) + abs([$box yMin] - $y0))}]
  }
  return [ord::dbu_to_microns $span]
}

proc plan_cell_for {span} {
  global LONG_NET_CELLS
  foreach item $LONG_NET_CELLS {
    if {[lindex $item 1] >= $span} {
      return [lindex $item 0]
    }
  }
  return [lindex $LONG_NET_CELLS end 0]
}

proc repeat_long_nets {stage} {
  global LONG_NET_SPAN LONG_NET_CELLS
  set block [ord::get_db_block]
  set resized 0
  set added 0
  set over 0
  set longest 0
  set jobs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL} || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(CLK|CLK_N|GATE|GATE_N|clk0|clk1)$} [[$iterm getMTerm] getName]]} {
        set clocked 1
      }
    }
    if {$driver eq "NULL" || $clocked || [llength [$net getITerms]] < 2} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set span [net_span $net $driver]
    if {$span <= $LONG_NET_SPAN} {
      continue
    }
    set longest [expr {max($longest, $span)}]
    if {$span > [lindex $LONG_NET_CELLS end 1]} {
      incr over
    }
    lappend jobs [list $net $driver $span]
  }
  foreach job $jobs {
    lassign $job net driver span
    set inst [$driver getInst]
    set cell [plan_cell_for $span]
    regexp {_([0-9]+)$} $cell -> want
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(?:clk)?(buf|inv)_([0-9]+)$} $master -> kind size]} {
      if {$size < $want || [string match *clk* $master]} {
        replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] sky130_fd_sc_hd__${kind}_$want
        incr resized
      }
      set repeater $inst
    } else {
      lassign [$driver getAvgXY] found x y
      set buffer [insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name long_net -net_name long_net]
      set repeater [$block findInst [get_full_name $buffer]]
      incr added
      set net [[$repeater findITerm X] getNet]
    }
  }
  puts [format "long nets %s: %d over %.0f um (longest %.0f um, %d over the largest pitch), %d drivers resized, %d plan buffers added" \
    $stage [llength $jobs] $LONG_NET_SPAN $longest $over $resized $added]
  return [expr {$resized + $added}]
}
