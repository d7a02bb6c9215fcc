# ----------------------------------------------------------------------------
# pdn.tcl : dlp_top power grid, TopMetal2 for power only
# ----------------------------------------------------------------------------

source flow/dlp_top/setup.tcl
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
# TopMetal2 straps stay at 4 um wide, so none of them falls under the kit's
# 5 um spacing rule for wide lines that run side by side
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $top_width   -pitch $top_pitch   -offset $top_offset
add_pdn_stripe  -grid core -layer TopMetal2 -width $power_width -pitch $power_pitch -offset $power_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------- Partitions --
# The core's TopMetal2 straps land on each partition's TopMetal1 pins
define_pdn_grid -name partition -macro -cells $block_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# -------------------------------------------------------------- Lane FIFOs --
# Metal5 straps cross the SRAMs' upright Metal4 supply pins
define_pdn_grid -name fifo -macro -cells $fifo_master -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe  -grid fifo -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# -------------------------------------------------------------------- Check --
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn.$net.rpt
}

save_stage pdn
