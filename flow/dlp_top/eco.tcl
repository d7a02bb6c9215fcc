# ----------------------------------------------------------------------------
# eco.tcl : dlp_top repair of the last routed violations
# ----------------------------------------------------------------------------

set ::env(DESIGN) dlp_top
source flow/common/eco.tcl
