# ----------------------------------------------------------------------------
# constraints.tcl : stand-alone constraints of one mode and corner
# ----------------------------------------------------------------------------

source flow/handoff/read_netlist.tcl

set sdc_file    $::env(SDC_FILE)
set out_sdc     $::env(OUT_SDC)
set result_file $::env(RESULT_FILE)
set target      $::env(TARGET)

# ------------------------------------------------------------ Constraints --
# The level's own constraints, with port budgets against the reference
# register that at_mean_arrival picks on the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set original [worst_slacks]

# ------------------------------------------------------------- Arrivals --
# Early and late arrival of a clock's rising edge at a register clock pin
proc edge_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Every variable that the constraints set from at_mean_arrival names its clock
set handle [open $sdc_file]
set original_text [read $handle]
close $handle

set arrivals [dict create]
set notes    {}
foreach {match variable clock} [regexp -all -inline -line \
                                  {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $original_text] {
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    error "$clock has no reference register: $words"
  }
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  lassign [edge_arrival $clock $pin] early late
  dict set arrivals $variable [dict create clock $clock early $early late $late pin [get_full_name $pin]]
  lappend notes [list ARRIVAL $variable $clock [get_full_name $pin] [format %.6f $early] [format %.6f $late]]
}

# ---------------------------------------------------------- Speed grade --
# The periods and budgets of the grade that DLP_GRADE names are written in as
# numbers, so that the file needs no grade table
set grade_interp [interp create]
interp eval $grade_interp [list set ::DLP_GRADE $::env(DLP_GRADE)]
interp eval $grade_interp [list source constraints/grade.tcl]
set grade_map {}
foreach table {dlp_period dlp_budget} {
  foreach {key value} [interp eval $grade_interp [list array get $table]] {
    lappend grade_map "\$$table\($key\)" $value
  }
}
interp delete $grade_interp

# ---------------------------------------------------------------- Rewrite --
# An input delay counts from the late arrival for setup and the early one
# for hold. An output delay counts the other way round, and there the timer
# also credits the clock path that the launching register has in common
# with the reference register, which a number cannot carry. Output budgets
# therefore come out pessimistic by at most that common path's spread.
set lines {}
set resolved 0
foreach line [split [string trimright $original_text \n] \n] {
  if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
    if {$sourced eq "constraints/grade.tcl"} {
      lappend lines "# Periods and budgets of speed grade $::env(DLP_GRADE), written in below"
    } elseif {[file tail $sourced] ne "sdc.tcl"} {
      error "the constraints source $sourced, so the file would not stand alone"
    }
    continue
  }
  set line [string map $grade_map $line]
  if {[regexp {\$dlp_(period|budget|grade)} $line]} {
    error "unresolved line: $line"
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
         $line -> indent command variable side value rest]} {
    if {![dict exists $arrivals $variable] || ![string is double -strict $value]} {
      error "unresolved line: $line"
    }
    set arrival [dict get $arrivals $variable]
    set clock   [dict get $arrival clock]
    if {$command eq "set_input_delay"} {
      set shift [dict get $arrival [expr {$side eq "max" ? "late" : "early"}]]
    } else {
      set shift [expr {-[dict get $arrival [expr {$side eq "max" ? "early" : "late"}]]}]
    }
    set delay [format %.4f [expr {$value + $shift}]]
    lappend lines "$indent$command -clock $clock -$side [format %-8s $delay] $rest"
    incr resolved
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl} $line]} {
    error "unresolved line: $line"
  }
  foreach variable [dict keys $arrivals] {
    if {[string first "\$$variable" $line] >= 0} {
      error "unresolved line: $line"
    }
  }
  lappend lines $line
}

# Banner of the level's file gives way to the generated one
set first 0
while {$first < [llength $lines] && [string match {#*} [lindex $lines $first]]} {
  incr first
}
set rule "# [string repeat - 77]"
set header [list $rule "# [file tail $out_sdc] : $design $mode constraints, $corner corner (generated)" $rule "" \
  "# Generated by 'make $target' from the routed layout and $sdc_file." \
  "# Each mean clock arrival is resolved to the arrival at its reference" "# register, in ns:" "#" \
  [format "#   %-9s %-8s %-8s %s" clock early late register]]
dict for {variable arrival} $arrivals {
  lappend header [format "#   %-9s %-8.4f %-8.4f %s" [dict get $arrival clock] [dict get $arrival early] \
    [dict get $arrival late] [dict get $arrival pin]]
}
lappend header "#" "# Edit the level's constraints, never this file."

set footer [list "" "# [string repeat = 77]" "# Built clock tree" "# [string repeat = 77]" "" \
  "set_propagated_clock \[all_clocks\]"]

set out [open $out_sdc.part w]
puts $out [join [concat $header [lrange $lines $first end] $footer] \n]
close $out
file rename -force $out_sdc.part $out_sdc
puts "SDC [file tail $out_sdc] resolved $resolved port delays"

lappend notes [list RESOLVED $resolved]
write_figures $result_file original $original $notes
