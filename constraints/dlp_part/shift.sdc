# -----------------------------------------------------------------------------
# shift.sdc : dlp_part constraints, scan shift at 25 MHz
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# The top's root muxes put clk_core on both clock pins while test_mode is high
create_clock -name clk_core -period 40.0 [get_ports {clk_core clk_fe}]

# Forwarded clock on the north edge
create_generated_clock -name fe_clk -source [get_ports clk_fe] -master_clock clk_core \
    -divide_by 1 [get_ports fe_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Slew at every clock tree pin, derived from the skew budget (Rolleston-DLP Specification, section 9)
set_max_transition -clock_path 0.25 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# test_mode high holds the cluster store macros off during the shift
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
# Crossbar, crossing strobe and configuration (clk_core transport)
# =============================================================================

set transport_inputs  [get_ports {xing_* rd_valid rd_xing* rd_row* rd_last rd_nodata \
    cfg_valid cfg_write cfg_addr* cfg_wdata* part_id*}]
set transport_outputs [get_ports {cnt_* rd_rvalid rd_data* rd_count* cfg_rvalid cfg_rdata*}]

set_input_delay  {*}$core_mean -max 4.0 $transport_inputs
set_input_delay  {*}$core_mean -min 0.0 $transport_inputs
set_output_delay {*}$core_mean -max 4.0 $transport_outputs
set_output_delay {*}$core_mean -min 0.0 $transport_outputs

# =============================================================================
# Neighbour exchange across the 30 um channel
# =============================================================================

set_input_delay  {*}$core_mean -max 1.7 [get_ports {nbr_lo_in* nbr_hi_in*}]
set_input_delay  {*}$core_mean -min 0.0 [get_ports {nbr_lo_in* nbr_hi_in*}]
set_output_delay {*}$core_mean -max 5.0 [get_ports {nbr_lo_out* nbr_hi_out*}]
set_output_delay {*}$core_mean -min 0.0 [get_ports {nbr_lo_out* nbr_hi_out*}]

# =============================================================================
# Tester-driven ports: hits, resets and scan
# =============================================================================

set tester_inputs [get_ports {hit* rst_core_n rst_fe_n scan_in*}]

set_input_delay  {*}$core_mean -max 18.0 $tester_inputs
set_input_delay  {*}$core_mean -min 0.0  $tester_inputs
set_output_delay {*}$core_mean -max 18.0 [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0.0  [get_ports scan_out*]

# =============================================================================
# Exceptions
# =============================================================================

# The tester holds the hits still while the chains shift. They reach only the
# capture registers' D pins, which scan_en leaves unsampled in this mode.
set_case_analysis 0 [get_ports hit*]
