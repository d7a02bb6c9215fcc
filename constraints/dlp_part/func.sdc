# -----------------------------------------------------------------------------
# func.sdc : dlp_part constraints, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# Periods and budgets of the grade that DLP_GRADE names
# Read from the project's root, where every tool of the flow and sign-off runs
source constraints/grade.tcl

# clk_fe is clk_core divided by 4 at the top. The periods are kept exact multiples so that the
# timer finds their common edges.
create_clock -name clk_core -period $dlp_period(core) [get_ports clk_core]
create_clock -name clk_fe   -period $dlp_period(fe)   [get_ports clk_fe]

# Forwarded front-end clock on the north edge
create_generated_clock -name fe_clk -source [get_ports clk_fe] -master_clock clk_fe \
    -divide_by 1 [get_ports fe_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Slew at every clock tree pin, derived from the skew budget (Rolleston-DLP Specification, section 9)
set_max_transition -clock_path 0.25 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# test_mode low lets the cluster store macros be enabled
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Boundary
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival clk_core]

# =============================================================================
# Hits, against the forwarded fe_clk pin
# =============================================================================

set_input_delay -clock fe_clk -max 9.8 [get_ports hit*]
set_input_delay -clock fe_clk -min 1.0 [get_ports hit*]

# =============================================================================
# Crossbar, crossing strobe and configuration (clk_core transport)
# =============================================================================

set transport_inputs  [get_ports {xing_* rd_valid rd_xing* rd_row* rd_last rd_nodata \
    cfg_valid cfg_write cfg_addr* cfg_wdata* part_id*}]
set transport_outputs [get_ports {cnt_* rd_rvalid rd_data* rd_count* cfg_rvalid cfg_rdata*}]

set_input_delay  {*}$core_mean -max $dlp_budget(transport) $transport_inputs
set_input_delay  {*}$core_mean -min 0.0 $transport_inputs
set_output_delay {*}$core_mean -max $dlp_budget(transport) $transport_outputs
set_output_delay {*}$core_mean -min 0.0 $transport_outputs

# =============================================================================
# Domain resets, both released by clk_core registers at the top
# =============================================================================

# The clk_fe domain's release leaves its clk_core register one cycle after E0,
# so its recovery at the capture registers is timed over one clk_core period
set_input_delay {*}$core_mean -max $dlp_budget(reset) [get_ports {rst_core_n rst_fe_n}]
set_input_delay {*}$core_mean -min 0.0 [get_ports {rst_core_n rst_fe_n}]

# =============================================================================
# Neighbour exchange across the 30 um channel
# =============================================================================

set_input_delay  {*}$core_mean -max $dlp_budget(nbr_in) [get_ports {nbr_lo_in* nbr_hi_in*}]
set_input_delay  {*}$core_mean -min 0.0 [get_ports {nbr_lo_in* nbr_hi_in*}]
set_output_delay {*}$core_mean -max $dlp_budget(nbr_out) [get_ports {nbr_lo_out* nbr_hi_out*}]
set_output_delay {*}$core_mean -min 0.0 [get_ports {nbr_lo_out* nbr_hi_out*}]

# =============================================================================
# Scan ports
# =============================================================================

set_input_delay  {*}$core_mean -max $dlp_budget(part_scan) [get_ports scan_in*]
set_input_delay  {*}$core_mean -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_mean -max $dlp_budget(part_scan) [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0.0 [get_ports scan_out*]
