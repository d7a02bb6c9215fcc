# ----------------------------------------------------------------------------
# flat_spef.tcl : parasitics of one routed level from its DEF
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set def_file   $::env(DEF_FILE)
set spef_file  $::env(SPEF_FILE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]

foreach file [concat [list $def_file] $block_lefs] {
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
foreach lib [liberty_files slow] {
  read_liberty $lib
}

# ----------------------------------------------------------------- Layout --
read_def $def_file

# ------------------------------------------------------------- Extraction --
# The rules hold one model, so the file serves the slow and fast corners alike
extract_parasitics -ext_model_file $rcx_rules
file delete -force $spef_file.part
write_spef $spef_file.part
file rename -force $spef_file.part $spef_file
puts "FLAT SPEF $spef_file nets [llength [[ord::get_db_block] getNets]]"
