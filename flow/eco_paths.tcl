# The pin or, for an output port, the port that a timing endpoint names.
# flow/eco.tcl and flow/eco_judge.tcl read the endpoints of the paths that a
# round repairs by name.
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return $ports
  }
  error "no pin or port $name"
}
