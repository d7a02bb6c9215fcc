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

save_image -width 2400 $::env(PICTURE)
