# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a stage
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat [sram_lefs] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The die alone, so that marks drawn on the picture can be placed by scale
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDefUnits]
save_image -width 2400 -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] $::env(PICTURE)
