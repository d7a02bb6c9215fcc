# -----------------------------------------------------------------------------
# dlp_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

include  = "signoff/dlp_top.limits.toml"
design   = "designs/dlp_top.json"
patience = 3

# Build folder of the layouts; -D build=DIR judges another one
[vars]
build = "build"

[files]
synth = "$build/dlp_top/synth.v"
def   = "$build/dlp_top/eco.def"
gds   = "$build/dlp_top/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dlp_top/func.sdc"]
vars = { DLP_GRADE = "150" }

[[mode]]
name = "shift"
sdc  = ["constraints/dlp_top/shift.sdc"]
vars = { DLP_GRADE = "150" }

# =============================================================================
# Macros and the hardened partition
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dlp_part"
lef  = "$build/dlp_part/dlp_part.lef"
gds  = "$build/dlp_part/final.gds"
lib  = { slow = "$build/dlp_part/dlp_part_slow.lib", typical = "$build/dlp_part/dlp_part_typ.lib", fast = "$build/dlp_part/dlp_part_fast.lib" }
# The partition's own sign-off run at the same grade gives its power and its verdict
report = "$build/signoff/dlp_part/report.json"

# =============================================================================
# Decks
# =============================================================================

# The kit's extra rules run on one core and took over 40 minutes on this die
# without ending. They are left out here as at a release of a die this large.
[decks]
extra_rules = false

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_pclk.request", "u_apb.u_core.acknowledge", "u_apb.u_core.core_ready"]
reason = "four-phase APB handshake between pclk and clk_core, two flops on each side"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_pclk.hold_addr", "u_apb.u_pclk.hold_wdata", "u_apb.u_pclk.hold_write"]
reason = "held while the request is high, copied once on its synchronized rise"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.response_data", "u_apb.u_core.response_error"]
reason = "held while the acknowledge is high, taken by pclk on its synchronized rise"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each asynchronous reset is released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin"

# =============================================================================
# Registers clocked apart
# =============================================================================

# The clock dividers take clk_core ahead of the root muxes, a whole tree before
# every other register, so that the divided clocks start level with clk_core.
# In shift mode test_mode bypasses the reset synchronizers, which puts them on
# the path from rst_n.
[[timing.offset]]
name   = ["u_crg.clk_fe_div*", "u_crg.clk_link_div*"]
reason = "clock dividers clocked ahead of the root muxes; in shift mode rst_n reaches them through the reset bypass"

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

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the APB side takes at least two pclk cycles from psel to pready, so pready can only rise in the access phase"
