# ----------------------------------------------------------------------------
# scan_order.tcl : scan chain order on nine flops in three bands
# ----------------------------------------------------------------------------

# Stand-ins for the database: one DBU per micron, and each flop a command
# that returns its own box
namespace eval ord {
  proc get_db_block {} { return block }
}
proc block {method} { return 1 }

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common util.tcl]
source [file join $script_dir .. flow common scan.tcl]
# A case file given as the argument replaces procs of the flow
if {[llength $argv] > 0} {
  source [lindex $argv 0]
}

proc flop {name x y} {
  proc $name {method} "return box_$name"
  proc box_$name {method} "expr {\$method eq {xMin} ? $x : $y}"
  return $name
}

# ----------------------------------------------------------------- Case --
set flops {}
foreach x {10 50 90} {
  foreach y {5 25 45} {
    lappend flops [flop f_${x}_$y $x $y]
  }
}
set expected {f_10_45 f_50_45 f_90_45 f_90_25 f_50_25 f_10_25 f_10_5 f_50_5 f_90_5}
set ordered [serpentine $flops 20]

if {$ordered ne $expected} {
  puts "SERPENTINE FAIL: $ordered"
  puts "expected:         $expected"
  exit 1
}
puts "SERPENTINE PASS: $ordered"
