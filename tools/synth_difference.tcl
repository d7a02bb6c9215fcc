# ----------------------------------------------------------------------------
# synth_difference.tcl : gatesyn script for an ECO's difference logic
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- Libraries --
foreach lib [liberty_files slow] {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef

# Only the kinds that the spare islands hold
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell name] ni $::env(SPARE_KINDS)} {
    lappend barred $cell
  }
}
set_dont_use $barred

# -------------------------------------------------------------------- Rules --
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------- Design --
read_rtl -top $::env(DESIGN) $::env(RTL_FILES)

# ---------------------------------------------------------------- Synthesis --
synthesize
report_cell_usage > $out_dir/difference_cells.txt
write_netlist $out_dir/difference.v
