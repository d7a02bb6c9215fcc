# ----------------------------------------------------------------------------
# read_netlist.tcl : hand-off netlist, views and parasitics of a corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set design     $::env(DESIGN)
set corner     $::env(CORNER)
set mode       $::env(MODE)
set netlist    $::env(NETLIST)
set spef_file  $::env(SPEF_FILE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]

foreach file [concat [list $netlist $spef_file] $block_lefs $block_libs] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# ------------------------------------------------------------------- Views --
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat [sram_lefs] $block_lefs] {
  read_lef $lef
}
foreach lib [concat [liberty_files $corner] $block_libs] {
  read_liberty $lib
}

# ---------------------------------------------------------------- Netlist --
read_verilog $netlist
link_design $design

set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] cells without a Liberty view, such as [lindex $unlinked 0]"
}

# ------------------------------------------------------------- Parasitics --
# Read ahead of the constraints, so that any reference register they pick is
# picked on the routed wires
read_spef $spef_file

# ------------------------------------------------------------- Figures --
# Worst slack of every endpoint, split by where its worst path starts and
# ends, since only port paths see the port delays
proc worst_slacks {} {
  set figures {}
  foreach {check delay} {setup max hold min} {
    foreach kind {all internal inputs outputs} {
      dict set figures $check $kind {}
    }
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000000 \
                        -endpoint_path_count 1 -slack_max 1e30] {
      set slack [expr {[$path_end slack] * 1e9}]
      if {[get_ports -quiet [get_full_name [get_property $path_end endpoint]]] ne ""} {
        set kind outputs
      } elseif {[get_ports -quiet [get_full_name [get_property $path_end startpoint]]] ne ""} {
        set kind inputs
      } else {
        set kind internal
      }
      foreach group [list all $kind] {
        set worst [dict get $figures $check $group]
        if {$worst eq "" || $slack < $worst} {
          dict set figures $check $group $slack
        }
      }
    }
  }
  return $figures
}

# Figures, the block views read and any further lines of a session, renamed
# into place once whole
proc write_figures {file label figures {lines {}}} {
  global design mode corner
  set out [open $file.part w]
  puts $out [join [list SESSION $label $design $mode $corner] "\t"]
  dict for {check kinds} $figures {
    dict for {kind slack} $kinds {
      puts $out [join [list WORST $check $kind [expr {$slack eq "" ? "-" : [format %.4f $slack]}]] "\t"]
    }
  }
  foreach lib $::block_libs {
    puts $out [join [list VIEW $lib] "\t"]
  }
  foreach line $lines {
    puts $out [join $line "\t"]
  }
  puts $out END
  close $out
  file rename -force $file.part $file
}
