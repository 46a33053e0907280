# Writes a copy of a layout DEF in which the buffer that drives the first
# reset pin of g_group[1] (by instance name) is cut from its driver, so that
# the reset pins below it have no timed path.
# Usage: SOURCE_DEF=IN.def BAD_DEF=OUT.def openroad -exit bad_reset_tree.tcl
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]

set pins {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"
      && [string first {g_group[1].} [string map {\\ {}} [$inst getName]]] == 0} {
    lappend pins [list [$inst getName] $reset]
  }
}
set buffer NULL
foreach item [lsort -index 0 $pins] {
  set driver [driver_of [lindex $item 1]]
  if {$driver ne "NULL" && [is_buffer $driver]} {
    set buffer $driver
    set loads [expr {[llength [[[lindex $item 1] getNet] getITerms]] - 1}]
    break
  }
}
if {$buffer eq "NULL"} {
  puts stderr "bad_reset_tree: no buffer drives a reset pin of g_group\[1\]"
  exit 1
}
[$buffer findITerm A] disconnect
write_def $::env(BAD_DEF)
puts "bad_reset_tree: [$buffer getName] ([[$buffer getMaster] getName], $loads loads) cut from its driver"
