# -----------------------------------------------------------------------------
# shift.sdc : dlp_top constraints, scan shift at 25 MHz
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# With test_mode high every root mux selects clk_core, so clk_core is the only clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# =============================================================================
# Forwarded clocks
# =============================================================================

for {set p 0} {$p < 4} {incr p} {
    create_generated_clock -name fe_clk$p -source [get_ports clk_core] -master_clock clk_core \
        -divide_by 1 [get_ports "fe_clk\[$p\]"]
}

for {set k 0} {$k < 8} {incr k} {
    create_generated_clock -name lane_clk$k -source [get_ports clk_core] -master_clock clk_core \
        -divide_by 1 -invert [get_ports "lane_clk\[$k\]"]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Slew at every clock tree pin, derived from the skew budget (Rolleston-DLP Specification, section 9)
set_max_transition -clock_path 0.25 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Scan shift: every root mux takes clk_core and the reset synchronizers are bypassed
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
# Tester timing on every data port
# =============================================================================

set tester_inputs  [get_ports {hit* rst_n presetn psel penable pwrite paddr* pwdata* scan_in*}]
set tester_outputs [get_ports {lane_data* lane_valid* prdata* pready pslverr scan_out*}]

set_input_delay  {*}$core_mean -max 16.0 $tester_inputs
set_input_delay  {*}$core_mean -min 0.0  $tester_inputs
set_output_delay {*}$core_mean -max 16.0 $tester_outputs
set_output_delay {*}$core_mean -min 0.0  $tester_outputs

# =============================================================================
# Exceptions
# =============================================================================

# The tester holds the hits and the APB inputs still while the chains shift.
# They reach only D pins, which scan_en leaves unsampled in this mode. psel
# stays free: it enables the gate of the pclk side's request registers, and
# held at 0 it stops that gate's clock in the timer, which does not see the
# gate's test enable, so the 45 registers behind it went untimed in shift.
set_case_analysis 0 [get_ports {hit* penable pwrite paddr* pwdata*}]
