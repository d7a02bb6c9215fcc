# -----------------------------------------------------------------------------
# func.sdc : dlp_top constraints, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Reference and APB clocks
# =============================================================================

# Periods and budgets of the grade that DLP_GRADE names. clk_core's period is a picosecond
# short of the limit, because the divided clocks would otherwise exceed theirs.
# Read from the project's root, where every tool of the flow and sign-off runs
source constraints/grade.tcl

create_clock -name clk_core -period $dlp_period(core) [get_ports clk_core]
create_clock -name pclk     -period 20.0  [get_ports pclk]

# =============================================================================
# Divided clocks at the root
# =============================================================================

set fe_root   u_crg.u_fe_mux.u_cell/X
set link_root u_crg.u_link_mux.u_cell/X

# Created on the root mux output, not on the divider flop, because a generated clock on a
# divider's own output crashes the tree builder. The timer traces it back through the flop.
create_generated_clock -name clk_fe   -source [get_ports clk_core] -divide_by 4 [get_pins $fe_root]
# The link side's divide by 2, on its root mux output for the same reason
create_generated_clock -name clk_link -source [get_ports clk_core] -divide_by 2 [get_pins $link_root]

# =============================================================================
# Forwarded clocks
# =============================================================================

for {set p 0} {$p < 4} {incr p} {
    create_generated_clock -name fe_clk$p -source [get_pins $fe_root] -master_clock clk_fe \
        -divide_by 1 [get_ports "fe_clk\[$p\]"]
}

for {set k 0} {$k < 8} {incr k} {
    create_generated_clock -name lane_clk$k -source [get_pins $link_root] -master_clock clk_link \
        -divide_by 1 -invert [get_ports "lane_clk\[$k\]"]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Slew at every clock tree pin, derived from the skew budget (Rolleston-DLP Specification, section 9)
set_max_transition -clock_path 0.25 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# test_mode low selects the divided clocks and pclk at the root and turns off the reset bypass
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

# =============================================================================
# Hits, against the forwarded fe_clk of each partition
# =============================================================================

for {set p 0} {$p < 4} {incr p} {
    set strips {}
    for {set s [expr {256 * $p}]} {$s < 256 * ($p + 1)} {incr s} {
        lappend strips "hit\[$s\]"
    }
    set_input_delay -clock fe_clk$p -max 9.3 [get_ports $strips]
    set_input_delay -clock fe_clk$p -min 1.0 [get_ports $strips]
}

# =============================================================================
# Lanes, against the inverted lane_clk
# =============================================================================

for {set k 0} {$k < 8} {incr k} {
    set lane {}
    for {set b [expr {16 * $k}]} {$b < 16 * ($k + 1)} {incr b} {
        lappend lane "lane_data\[$b\]"
    }
    lappend lane "lane_valid\[$k\]"
    set_output_delay -clock lane_clk$k -max 5.3  [get_ports $lane]
    set_output_delay -clock lane_clk$k -min -0.5 [get_ports $lane]
}

# =============================================================================
# APB
# =============================================================================

set apb_mean    [at_mean_arrival pclk]
set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb_mean -max 10.0 $apb_inputs
set_input_delay  {*}$apb_mean -min 0.0  $apb_inputs
set_output_delay {*}$apb_mean -max 10.0 $apb_outputs
set_output_delay {*}$apb_mean -min 0.0  $apb_outputs

# =============================================================================
# APB handshake between pclk and clk_core
# =============================================================================

# The request and the held address and data cross through a two-flop synchronizer. The bound of
# less than one clk_core period lets the held registers settle before the copy is taken.
set_max_delay $dlp_budget(apb_request) -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Acknowledge, core ready and response data go back to pclk, where the data is used two pclk
# cycles after it is launched. Half a pclk period also covers a scan input that the tester times
# against clk_core and that reaches a pclk flop at the head of a chain.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# =============================================================================
# Asynchronous resets
# =============================================================================

# In this mode rst_n and presetn reach only clear pins: those of their synchronizers beside
# the west edge and, for rst_n, of each region's release registers, whose data input is still
# low when the pin releases them. The bound keeps that route well inside one clk_core period.
set_max_delay $dlp_budget(reset_pin) -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset input has no hold relation
set_false_path -hold -from [get_ports {rst_n presetn}]

# =============================================================================
# Scan ports
# =============================================================================

set core_mean [at_mean_arrival clk_core]

set_input_delay  {*}$core_mean -max $dlp_budget(top_scan) [get_ports scan_in*]
set_input_delay  {*}$core_mean -min 0.0   [get_ports scan_in*]
set_output_delay {*}$core_mean -max $dlp_budget(top_scan) [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0.0   [get_ports scan_out*]

# =============================================================================
# Scan chain hops between clock trees
# =============================================================================

# The only latches are the lockup latches that the layout adds to the chains
set lockups [all_registers -level_sensitive -cells]
if {[llength $lockups] > 0} {
    # A lockup latch only feeds the next scan data pin, which scan_en ignores in this mode. The
    # hop can start in pclk, so it is bounded like a crossing rather than timed across clocks.
    set_max_delay $dlp_budget(lockup) -ignore_clock_latency -from $lockups
    # Hold on the hop is checked in the shift mode, where both ends take clk_core
    set_false_path -hold -from $lockups
}
