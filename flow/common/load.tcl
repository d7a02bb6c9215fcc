# ----------------------------------------------------------------------------
# load.tcl : libraries, design and constraints of a stage
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set build_dir $::env(BUILD_DIR)

# Stages up to placement time the functional mode alone. From the clock tree
# on, a stage sets timing_modes to {func shift}, and each mode is timed at
# both corners as a scene of its own (func_slow, shift_fast and so on).
if {![info exists timing_modes]} {
  set timing_modes {}
}
if {![info exists tree_built]} {
  set tree_built [expr {[llength $timing_modes] > 0}]
}

# ---------------------------------------------------------------- Libraries --
if {[llength $timing_modes] == 0} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [liberty_files $corner] [dict get $block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach corner {slow fast} {
    foreach lib [concat [liberty_files $corner] [dict get $block_libs $corner]] {
      read_liberty $lib
    }
  }
}

# ------------------------------------------------------------------- Design --
# A saved stage holds its own LEF views
if {$input_db eq ""} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [concat [sram_lefs] $block_lefs] {
    read_lef $lef
  }
  read_verilog $build_dir/synth.v
  link_design $design
} else {
  read_db $build_dir/$input_db.odb
}

# -------------------------------------------------------------- Constraints --
# The constraints measure port budgets from the tree's mean arrival once the
# tree is built
if {[llength $timing_modes] == 0} {
  read_sdc $::env(SDC_FILE)
} else {
  set ::clock_tree_built $tree_built
  foreach mode $timing_modes {
    read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
  }
  set timing_scenes {}
  foreach mode $timing_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat [liberty_files $corner] [dict get $block_libs $corner]]
      lappend timing_scenes ${mode}_$corner
    }
  }
  set_mode [lindex $timing_modes 0]
}

# 5% OCV on cells and wires, whatever the constraints already hold
foreach mode [expr {[llength $timing_modes] ? $timing_modes : {{}}}] {
  if {$mode ne ""} {
    set_mode $mode
  }
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05
  if {$mode ne "" && $tree_built} {
    set_propagated_clock [all_clocks]
  }
}
if {[llength $timing_modes] > 0} {
  set_mode [lindex $timing_modes 0]
}

# A slew limit on data nets for repair alone. Without it, repair leaves weak
# buffers on long crossbar nets, whose delay then rises far more than the
# estimate when sign-off takes the slow corner's 12% more wire capacitance.
foreach mode [expr {[llength $timing_modes] ? $timing_modes : {{}}}] {
  if {$mode ne ""} {
    set_mode $mode
  }
  set_max_transition $data_max_slew [current_design]
}
if {[llength $timing_modes] > 0} {
  set_mode [lindex $timing_modes 0]
}

source $rc_settings
# The platform's clock wire figure is a lower layer's. A level whose clock
# nets keep to the upper layers is estimated with its own figure.
if {[info exists clock_wire_rc]} {
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
}
set_dont_use $dont_use_cells
if {$input_db ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
