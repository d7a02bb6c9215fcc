# ----------------------------------------------------------------------------
# pdn.tcl : dlp_part power grid on Metal5 and TopMetal1
# ----------------------------------------------------------------------------

source flow/dlp_part/setup.tcl
set input_db floorplan
source flow/common/load.tcl
source flow/common/util.tcl

# ------------------------------------------------------------- Connections --
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- Core grid --
# Rails join the TopMetal1 straps, which are the block's supply pins. Metal5
# runs parallel to the rails, so it carries straps over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------ Cluster store --
# The core grid stops short of the SRAMs. Their VDD!, VDDARRAY! and VSS! pins
# run upright on Metal4, so dense Metal5 straps cross every one of them.
define_pdn_grid -name store -macro -cells $sram_masters -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe  -grid store -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid store -layers {Metal4 Metal5}
add_pdn_connect -grid store -layers {Metal5 TopMetal1}

pdngen

# -------------------------------------------------------------------- Check --
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn.$net.rpt
}

save_stage pdn
