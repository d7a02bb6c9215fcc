# ----------------------------------------------------------------------------
# repair.tcl : timing repair behind the clock tree, both modes
# ----------------------------------------------------------------------------

source flow/$::env(DESIGN)/setup.tcl
set input_db     clock
set timing_modes {func shift}
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/report.tcl

# --------------------------------------------------------------- Estimates --
# The constraints were read with the tree in place, so the port budgets
# count from the registers' mean arrival
estimate_parasitics -placement
report_stage clock_pre $timing_scenes

# ------------------------------------------------------------------ Repair --
# The clock nets are left as built. Setup first, then hold, in all four
# scenes at once. Delay cells are lifted for hold repair alone, since setup
# repair would otherwise take one as a slow buffer on a critical path.
set placed [instance_names]
repair_design -case_ports
sram_hold_margin on
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
sram_hold_margin off
record_hold_cells $placed cts place
puts "Fenced repair cells: [fence_new_cells $placed]"
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ Results --
estimate_parasitics -placement
report_stage cts $timing_scenes
save_stage cts
