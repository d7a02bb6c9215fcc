# ----------------------------------------------------------------------------
# eco.tcl : dlp_top repair of the last routed violations
# ----------------------------------------------------------------------------

set ::env(DESIGN) dlp_top
source flow/common/eco.tcl

# ------------------------------------------------------------ Gate enables --
# Clock-gating setup and hold at each gate's enable pin, from the gate's own
# Liberty checks, with the worst path of each scene
set enable_pins {}
foreach gate [instances_of $clock_gate_master] {
  lappend enable_pins [get_pins "[string map {[ \\[ ] \\]} [$gate getName]]/GATE"]
}
set out [open $build_dir/eco.gating.txt w]
puts $out [format "%-12s %-6s %9s %6s  %s" scene check slack_ns ends "worst path"]
foreach scene $timing_scenes {
  set_mode [lindex [split $scene _] 0]
  foreach {check delay} {setup max hold min} {
    set ends {}
    if {[llength $enable_pins] > 0} {
      set ends [find_timing_paths -path_delay $delay -to $enable_pins -scenes $scene \
                  -group_path_count [llength $enable_pins] -slack_max 1e30 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
      puts $out [format "%-12s %-6s %9s %6d" $scene $check - 0]
      continue
    }
    set worst [lindex $ends 0]
    set start [get_full_name [$worst startpoint]]
    puts $out [format "%-12s %-6s %9.3f %6d  %s -> %s" $scene $check [expr {[$worst slack] * 1e9}] \
                 [llength $ends] $start [get_full_name [$worst pin]]]
  }
}
set_mode func
close $out
