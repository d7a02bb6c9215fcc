# ----------------------------------------------------------------------------
# load.tcl : libraries, design and constraints of a stage
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set build_dir $::env(BUILD_DIR)

# ---------------------------------------------------------------- Libraries --
# Both corners, setup read at slow and hold at fast
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [liberty_files $corner] [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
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
read_sdc $::env(SDC_FILE)

# 5% OCV on cells and wires, whatever the constraints already hold
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source $rc_settings
set_dont_use $dont_use_cells
if {$input_db ne ""} {
  set_routing_layers -signal $signal_layers
}
