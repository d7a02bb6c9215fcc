# ----------------------------------------------------------------------------
# spef.tcl : parasitics of a routed level at one corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set corner     $::env(CORNER)
set spef_file  $::env(SPEF_FILE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]

read_db $::env(LAYOUT_DB)

read_corner_parasitics $corner $spef_file
puts "SPEF $corner capacitance x[dict get $rcx_corner_scale $corner] nets [llength [[ord::get_db_block] getNets]]"
