# ----------------------------------------------------------------------------
# eco.tcl : dlp_part repair of the last routed violations
# ----------------------------------------------------------------------------

set ::env(DESIGN) dlp_part
source flow/common/eco.tcl
