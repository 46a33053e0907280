# Writes a copy of a routed layout with a met1 obstruction over the first leaf
# cell of the clock trees. The router cannot clear the shorts of its pins and
# supply rails, so the clock balance must stop.
# Usage: SOURCE_ODB=IN.odb BAD_ODB=OUT.odb, in the layout tool (make balance-bad)
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
read_libraries
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set leaf NULL
foreach inst [$block getInsts] {
  if {[string match clock_tree_*_leaf_* [$inst getName]]} {
    set leaf $inst
    break
  }
}
if {$leaf eq "NULL"} {
  puts stderr "bad_balance_route: no leaf cell"
  exit 1
}
set box [$leaf getBBox]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer met1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
write_db $::env(BAD_ODB)
puts "bad_balance_route: met1 obstruction over [$leaf getName]"
