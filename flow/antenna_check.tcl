source [file join [file dirname [info script]] settings.tcl]

# STRICT ANTENNA CHECK (OpenROAD, from the DEF)
# The layout tool's own check credits a driver's diffusion to a metal piece
# that reaches a gate only through a higher layer: a 33 um met4 jog on the
# way to a bank's met4 address pin was judged against 3,436 there, while
# OpenROAD's check, which counts the diffusion joined below the gate's own
# piece only, judged it against 400 and failed it (run 41). The ECO judges
# every round with this check as well, and mends what it lists.
#
# Environment: ANTENNA_DEF (the layout), ANTENNA_OUT (the report; the count
# goes to ANTENNA_OUT.count as "antenna_nets N").
set layout [setting_from_env ANTENNA_DEF ""]
set out [setting_from_env ANTENNA_OUT ""]
if {![file exists $layout] || $out eq ""} {
  error "ANTENNA_DEF ($layout) must exist and ANTENNA_OUT must be set"
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  error "$layout has no routed net"
}
file delete $out $out.count
set count [check_antennas -report_file $out.part]
if {![string is integer -strict $count]} {
  error "check_antennas returned '$count', not a count"
}
# The report names each violating net once on a "Net:" line; it must agree
# with the count, or the report is not read as written.
set listed 0
if {[file exists $out.part]} {
  set channel [open $out.part]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: \S+$} [string trim $line]]} {
      incr listed
    }
  }
  close $channel
  file rename -force $out.part $out
} else {
  close [open $out w]
}
if {$listed != $count} {
  error "check_antennas counted $count nets but its report lists $listed"
}
set channel [open $out.count.part w]
puts $channel "antenna_nets $count"
close $channel
file rename -force $out.count.part $out.count
puts "strict antenna check of [file tail $layout]: $count nets"
