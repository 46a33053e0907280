#!/usr/bin/env tclsh
# Decides on ECO rounds from the figures that flow/eco_judge.tcl writes.
#
#   tclsh scripts/eco_select.tcl compare BEST.judge CANDIDATE.judge
#     exit 0: the candidate is no worse than the best in any figure (keep it)
#     exit 3: it is worse in at least one (revert to the best)
#   tclsh scripts/eco_select.tcl met FILE.judge
#     exit 0: setup and hold met and no limit, router or wiring fault left
#     exit 4: something is left to repair
#
# Exit 1 on anything that can't be read: a missing file or figure, a line
# that is not "name value", a value that is not a number.
#
# A WNS is worse when its miss grows by more than 1 ps (a slack above zero
# counts as zero, so trading met slack is no loss). A TNS is worse when it
# falls by more than 1 ps. A count of pins over a limit, router violations,
# antenna violations or wiring faults is worse when it grows at all.

set TOLERANCE 0.001
set SLACKS {}
foreach mode {func shift} {
  lappend SLACKS setup_wns_${mode}_ss wns setup_tns_${mode}_ss tns
  foreach corner {ss ff} {
    lappend SLACKS hold_wns_${mode}_$corner wns hold_tns_${mode}_$corner tns
  }
}
set COUNTS {max_slew_pins max_cap_pins router_drc antenna_nets antenna_nets_strict wiring_faults}
set INFORMATION {repaired_paths estimate_deviation_max}

proc fail {message} {
  puts stderr "eco_select: $message"
  exit 1
}

proc read_judge {path} {
  global SLACKS COUNTS INFORMATION
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set figures [dict create]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "$path:$number: not a 'name value' line: '$line'"
    }
    lassign $line key value
    if {![dict exists $SLACKS $key] && $key ni $COUNTS && $key ni $INFORMATION} {
      fail "$path:$number: unknown figure '$key'"
    }
    dict set figures $key $value
  }
  close $channel
  foreach key [concat [dict keys $SLACKS] $COUNTS] {
    if {![dict exists $figures $key]} {
      fail "$path: figure '$key' is missing"
    }
  }
  return $figures
}

proc compare {best_path candidate_path} {
  global SLACKS COUNTS TOLERANCE
  set best [read_judge $best_path]
  set candidate [read_judge $candidate_path]
  set worse {}
  set better {}
  dict for {key kind} $SLACKS {
    set b [dict get $best $key]
    set c [dict get $candidate $key]
    if {$kind eq "wns"} {
      set b [expr {min($b, 0.0)}]
      set c [expr {min($c, 0.0)}]
    }
    if {$c < $b - $TOLERANCE} {
      lappend worse [format "%s %.3f to %.3f ns" $key $b $c]
    } elseif {$c > $b + $TOLERANCE} {
      lappend better [format "%s %.3f to %.3f ns" $key $b $c]
    }
  }
  foreach key $COUNTS {
    set b [dict get $best $key]
    set c [dict get $candidate $key]
    if {$c > $b} {
      lappend worse [format "%s %d to %d" $key $b $c]
    } elseif {$c < $b} {
      lappend better [format "%s %d to %d" $key $b $c]
    }
  }
  set name [file rootname [file tail $candidate_path]]
  set base [file rootname [file tail $best_path]]
  if {[llength $worse]} {
    puts "eco select: revert $name, worse than $base in [join $worse {, }]"
    exit 3
  }
  if {[llength $better]} {
    puts "eco select: keep $name, no worse than $base and better in [join $better {, }]"
  } else {
    puts "eco select: keep $name, equal to $base in every figure"
  }
  exit 0
}

proc met {path} {
  global SLACKS COUNTS
  set figures [read_judge $path]
  set left {}
  dict for {key kind} $SLACKS {
    if {[dict get $figures $key] < 0} {
      lappend left "$key [dict get $figures $key]"
    }
  }
  foreach key $COUNTS {
    if {[dict get $figures $key] > 0} {
      lappend left "$key [dict get $figures $key]"
    }
  }
  set name [file rootname [file tail $path]]
  if {[llength $left]} {
    puts "eco select: $name leaves [join $left {, }]"
    exit 4
  }
  puts "eco select: $name meets setup and hold with no limit, router or wiring fault"
  exit 0
}

switch -- [lindex $argv 0] {
  compare {
    if {[llength $argv] != 3} {
      fail "usage: eco_select.tcl compare BEST CANDIDATE"
    }
    compare [lindex $argv 1] [lindex $argv 2]
  }
  met {
    if {[llength $argv] != 2} {
      fail "usage: eco_select.tcl met FILE"
    }
    met [lindex $argv 1]
  }
  default {
    fail "usage: eco_select.tcl compare BEST CANDIDATE | met FILE"
  }
}
