# ----------------------------------------------------------------------------
# place.tcl : dlp_part placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/dlp_part/setup.tcl
set input_db pdn
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

# ------------------------------------------------------------- Port buffers --
buffer_every_port $port_buffer

# ---------------------------------------------------------- First placement --
global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------- Scan --
scan_stitch $build_dir/scan_chains.txt
global_connect

# ---------------------------------------------------------------- Placement --
global_placement -incremental -timing_driven -density $place_density
pull_port_buffers $port_buffer
estimate_parasitics -placement

# scan_en is held by case analysis in the functional constraints, so its
# buffer tree needs the case ports included
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
set before [instance_names]
repair_timing -setup -setup_margin $setup_margin
record_hold_cells $before place
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ Results --
estimate_parasitics -placement
report_stage place
save_stage place
write_verilog $build_dir/place.v
