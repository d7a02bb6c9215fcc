# ----------------------------------------------------------------------------
# flat_spef.tcl : parasitics of one routed level at one corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set corner     $::env(CORNER)
set def_file   $::env(DEF_FILE)
set spef_file  $::env(SPEF_FILE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]

if {![dict exists $rcx_corner_scale $corner]} {
  error "no parasitics scale for corner $corner"
}
foreach file [concat [list $def_file $rcx_rules] $block_lefs] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# ------------------------------------------------------------------ Views --
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat [sram_lefs] $block_lefs] {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# ----------------------------------------------------------------- Layout --
read_def $def_file

# ------------------------------------------------------------- Extraction --
file delete -force $spef_file.part
read_corner_parasitics $corner $spef_file.part
file rename -force $spef_file.part $spef_file
puts "FLAT SPEF $corner capacitance x[dict get $rcx_corner_scale $corner] $spef_file\
  nets [llength [[ord::get_db_block] getNets]]"
