# -----------------------------------------------------------------------------
# dlp_part.toml : sign-off configuration of the partition
# -----------------------------------------------------------------------------

include = "signoff/dlp_part.limits.toml"
design  = "designs/dlp_part.json"

# The capture register runs on clk_fe and the rest on clk_core, both from one divider at the top
related_clocks = [["clk_core", "clk_fe"]]

# Build folder of the layouts; -D build=DIR judges another one
[vars]
build = "build"

[files]
synth = "$build/dlp_part/synth.v"
def   = "$build/dlp_part/eco.def"
gds   = "$build/dlp_part/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dlp_part/func.sdc"]
vars = { DLP_GRADE = "150" }

[[mode]]
name = "shift"
sdc  = ["constraints/dlp_part/shift.sdc"]
vars = { DLP_GRADE = "150" }

# =============================================================================
# Port budgets of the partition
# =============================================================================

# Crossbar, crossing strobe and configuration have a register at each end of up to 4.5 mm of
# repeated wire. The top keeps 4.0 ns of the period in each direction, which leaves the partition
# 2.47 ns between its pin and its register after the 0.2 ns uncertainty.
[[timing.port]]
name      = ["xing_*", "rd_valid", "rd_xing*", "rd_row*", "rd_last", "rd_nodata",
             "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "part_id*"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["cnt_*", "rd_rvalid", "rd_data*", "rd_count*", "cfg_rvalid", "cfg_rdata*"]
output_ns = [0.0, 4.0]

# Domain resets come from clk_core registers in the clock and reset unit, up to 4.5 mm away. The
# partition keeps 2.97 ns for its reset tree and the recovery time.
[[timing.port]]
name      = ["rst_core_n", "rst_fe_n"]
modes     = ["func"]
input_ns  = [0.0, 3.5]

# The neighbour exchange runs from the masking register across the 30 um channel into the
# neighbour's start detection. The sender keeps 1.47 ns, the channel 0.23 ns and the receiver 4.77 ns.
[[timing.port]]
name      = ["nbr_lo_in*", "nbr_hi_in*"]
input_ns  = [0.0, 1.7]

[[timing.port]]
name      = ["nbr_lo_out*", "nbr_hi_out*"]
output_ns = [0.0, 5.0]

# Hits keep the top's 1.0 ns and 9.3 ns at its fe_clk pin. The late edge gains 0.5 ns for the
# north strip's buffers on fe_clk and on the hits, and the early edge takes no credit for them.
[[timing.port]]
name      = ["hit*"]
modes     = ["func"]
input_ns  = [1.0, 9.8]
against   = "pin"

# Scan ports get the tester's 40% at the top and 5% more for the route from the west edge
[[timing.port]]
name       = ["scan_in*"]
input_pct  = [0.0, 45.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The lane FIFOs of the top, which the top's bench needs
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"
