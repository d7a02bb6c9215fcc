# ----------------------------------------------------------------------------
# liberty.tcl : timing view of a routed level, one mode and corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl
source flow/common/timing_view.tcl

set corner     $::env(CORNER)
set lib_file   $::env(LIB_FILE)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]

# One corner a session: with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the next level
foreach lib [concat [liberty_files $corner] $block_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------ Constraints --
# The stand-alone constraints of the view's mode and corner come without
# set_driving_cell, which would add the driver's delay to every arc of the view.
set sdc_file $::env(SDC_FILE)
set handle [open $sdc_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle

# A clock created on several ports (clk_core on clk_core and clk_fe in shift
# mode) is given one clock a port, with the same period. Otherwise the writer
# relates every check to the first port, and the others become plain inputs.
# A generated clock sourced at such a port takes that port's clock as master.
set lines {}
set port_clocks [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+(.*)\[get_ports\s+\{([^\}]*)\}\]\s*$} $line -> clock options ports]
      && [llength $ports] > 1} {
    set own [expr {[lsearch -exact $ports $clock] >= 0 ? $clock : [lindex $ports 0]}]
    foreach port $ports {
      set name [expr {$port eq $own ? $clock : $port}]
      if {$port ne $own} {
        dict set port_clocks $port $clock
      }
      lappend lines "create_clock -name $name $options\[get_ports $port\]"
    }
    continue
  }
  if {[regexp {^\s*create_generated_clock\s.*-source\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]} $line -> source]
      && [dict exists $port_clocks $source]} {
    set master [dict get $port_clocks $source]
    if {![regsub -- "-master_clock\\s+$master\\M" $line "-master_clock $source" line]} {
      error "generated clock without -master_clock $master: $line"
    }
  }
  lappend lines $line
}
set clock_sdc [file rootname $sdc_file]_clocks.sdc
set handle [open $clock_sdc w]
puts $handle [join $lines \n]
close $handle
read_sdc $clock_sdc

# Library named after its file
write_timing_view [file rootname [file tail $lib_file]] $lib_file
