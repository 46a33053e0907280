source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $RESULTS_DIR $REPORTS_DIR

# NETLIST
read_libraries
read_verilog $NETLIST
link_design $DESIGN_NAME
set block [ord::get_db_block]

# DIE, CORE AND ROWS
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
make_tracks
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $MACRO_MASTER} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2 * $MACRO_WING_BANKS} {
  error "expected [expr {2 * $MACRO_WING_BANKS}] instances of $MACRO_MASTER, found [llength $banks]"
}
foreach inst $banks {
  set index [bank_index [$inst getName]]
  if {$index < 0} {
    error "cannot tell the bank number of [$inst getName]"
  }
  lassign [bank_place $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "bank $index [$inst getName] at $x $y $orient"
}

# ROWS AND TAPS
# The halo takes the whole bank spacing beside each bank out of the rows, so
# that no short row piece is left beside a macro, where taps cannot reach.
cut_rows -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y -row_min_width $ROW_MIN_WIDTH
tapcell -tapcell_master $TAP_CELL_NAME -distance $TAP_DISTANCE

# CHANNEL BLOCKAGES
# Soft blockages keep the placer's logic out of the channels between the bank
# rows, because the routes into the wings need them. Repair buffers may still
# go there.
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set lower [bank_place 0]
set upper [bank_place 3]
set lower_y [lindex $lower 1]
set upper_y [lindex $upper 1]
set bank_height $MACRO_HEIGHT
set wing_width [expr {3 * $MACRO_WIDTH + 4 * $MACRO_SPACING}]
set channels [list \
  [expr {$core_y0 + $GROUP_BAND_HEIGHT}] $lower_y \
  [expr {$lower_y + $bank_height}] $upper_y \
  [expr {$upper_y + $bank_height}] $core_y1]
foreach {x0 x1} [list $core_x0 [expr {$core_x0 + $wing_width}] [expr {$core_x1 - $wing_width}] $core_x1] {
  foreach {y0 y1} $channels {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# PINS
lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
foreach pin [pin_plan] {
  lassign $pin name side position
  switch $side {
    bottom { set options [list -layer $IO_PLACER_V -pin_size $PIN_SIZE_V -location [list $position $die_y0]] }
    top    { set options [list -layer $IO_PLACER_V -pin_size $PIN_SIZE_V -location [list $position $die_y1]] }
    left   { set options [list -layer $IO_PLACER_H -pin_size $PIN_SIZE_H -location [list $die_x0 $position]] }
  }
  place_pin -pin_name $name {*}$options -force_to_die_boundary
}
set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "pins outside the pin plan: [lrange $unplaced 0 9]"
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_replace.tcl]

# RESULTS
report_design_area
write_db $RESULTS_DIR/1_floorplan.odb
write_def $RESULTS_DIR/1_floorplan.def
