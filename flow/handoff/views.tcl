# ----------------------------------------------------------------------------
# views.tcl : LEF abstract and power netlist of a routed level
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set lef_file     $::env(LEF_FILE)
set netlist_file $::env(NETLIST_FILE)

read_db $::env(LAYOUT_DB)

write_abstract_lef -bloat_occupied_layers $lef_file.part
file rename -force $lef_file.part $lef_file

# The kit's fill cells hold no devices, so they stay out of the netlist for
# LVS. Antenna diodes, tie cells and any decap keep their place.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fill_masters $netlist_file.part
file rename -force $netlist_file.part $netlist_file
puts "VIEWS [file tail $lef_file] [file tail $netlist_file] without $fill_masters"
