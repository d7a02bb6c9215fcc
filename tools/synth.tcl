# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for one level
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- Libraries --
# The first library sets the units, so the slow cells go first and the views
# of macros and hardened blocks last
foreach lib [liberty_files slow] {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# Without the technology LEF the estimate falls back on the wire load model,
# which more than doubles a large block
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef [sram_lefs] {
  read_lef -library $lef
}

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low -per_port

# -------------------------------------------------------------------- Rules --
# Registers keep their polarity and their names, and constant or equal ones
# stay, so that the RTL check and the equivalence proof can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------- Design --
set rtl_options {}
foreach define $::env(DEFINES) {
  lappend rtl_options -define $define
}
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# ---------------------------------------------------------------- Synthesis --
synthesize -stages $out_dir/synth_stages

report_results             > $out_dir/synth_results.txt
report_cell_usage          > $out_dir/synth_cells.txt
report_estimate            > $out_dir/synth_estimate.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v

# ------------------------------------------------------------- Cell counts --
# Logic cells leave out buffers, ties, macros and hardened blocks
set count [dict create logic 0 buffers 0 ties 0 registers 0 blocks 0]
set logic_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match sg13g2_* $master]} {
    dict incr count blocks
  } elseif {[get_property $cell is_buffer]} {
    dict incr count buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr count ties
  } else {
    dict incr count logic
    set logic_area [expr {$logic_area + [get_property $cell area]}]
    if {[regexp {^sg13g2_s?df} $master]} {
      dict incr count registers
    }
  }
}

set report [open $out_dir/cells.txt w]
puts $report [format "%-14s %s" design $design]
puts $report [format "%-14s %s" defines $::env(DEFINES)]
dict for {kind number} $count {
  puts $report [format "%-14s %d" $kind $number]
}
puts $report [format "%-14s %.1f" logic_area_um2 $logic_area]
close $report
