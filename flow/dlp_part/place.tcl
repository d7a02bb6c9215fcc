# ----------------------------------------------------------------------------
# place.tcl : dlp_part placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/dlp_part/setup.tcl
set input_db pdn
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/clock.tcl

# ------------------------------------------------------------- Port buffers --
buffer_every_port $port_buffer

# Net behind a port's buffer
proc port_buffer_net {port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  return [[[[lindex [$port_net getITerms] 0] getInst] findITerm X] getNet]
}

# Buffers that synthesis put on a reset net go, so that one tree takes
# every load. The reset nets then stay whole through global placement,
# which would buffer them for fanout, and get their trees once the loads
# stand.
foreach port $reset_ports {
  set nets [list [port_buffer_net $port]]
  set buffers {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers $buffers
  }
  puts "$port: [llength $buffers] buffers of synthesis removed"
  [port_buffer_net $port] setDoNotTouch 1
}

# ---------------------------------------------------------- First placement --
global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------- Scan --
scan_stitch $build_dir/scan_chains.txt
global_connect

# ---------------------------------------------------------------- Placement --
global_placement -incremental -timing_driven -density $place_density
pull_port_buffers $port_buffer
estimate_parasitics -placement

# -------------------------------------------------------------- Spare cells --
# Placed after the chains are stitched, so that no spare joins them, and
# ahead of the reset trees, which take the spare flops' resets
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
place_spare_cells [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  {*}$spare_pitch $spare_hot_spots $spare_halo $build_dir/spares.txt [port_buffer_net rst_core_n]

# ---------------------------------------------------------- Reset trees --
# The store macros block vertical wires below Metal5, so a load between
# them and the south edge is reached round their sides. For grouping it
# counts as lying further south by the height of the store.
set store_box {1e12 1e12 -1e12 -1e12}
foreach inst [instances_of $store_master] {
  set box [$inst getBBox]
  lassign $store_box low_x low_y high_x high_y
  set store_box [list [expr {min($low_x, [microns [$box xMin]])}] [expr {min($low_y, [microns [$box yMin]])}] \
                      [expr {max($high_x, [microns [$box xMax]])}] [expr {max($high_y, [microns [$box yMax]])}]]
}

# Timer pin of a database pin, at its cell's centre in um, with the height
# that grouping takes for it
proc pin_with_location {iterm} {
  global store_box
  set box [[$iterm getInst] getBBox]
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  lassign $store_box low_x low_y high_x high_y
  set height [expr {$y < $low_y && $x > $low_x && $x < $high_x ? $y - ($high_y - $low_y) : $y}]
  return [list [get_pins $name] $x $y $height]
}

# A balanced tree on each reset port's net, with its root by the port
# buffer. The tree cells and nets are held, since repair otherwise strings
# the reset through a chain of buffers before it fans out.
proc build_reset_tree {port cells root_cell fanout} {
  set net [port_buffer_net $port]
  set port_buffer [[lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0] getInst]
  $net setDoNotTouch 0
  set loads {}
  set logic_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend loads [pin_with_location $iterm]
    } else {
      lappend logic_loads [pin_with_location $iterm]
    }
  }
  lassign [pin_with_location [$port_buffer findITerm X]] port_pin x y

  # Logic that reads the reset, mostly the clock gates' enables, gets a
  # shallow tree of its own. At the leaves of the reset pins' deep tree the
  # enables missed their gating setup by 0.16 ns at 175 MHz, since a gate's
  # clock pin stands high in the clock tree.
  set tree {}
  if {[llength $logic_loads] > 0} {
    set tree [build_buffer_tree $logic_loads $cells $root_cell $fanout ${port}_logic $x $y]
  }
  lappend tree {*}[build_buffer_tree $loads $cells $root_cell $fanout ${port}_tree $x $y]
  foreach cell $tree {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
  }
  [[[lindex $tree end] findITerm A] getNet] setDoNotTouch 1
  puts [format "%s: %d reset pins and %d logic loads, %d buffers, %d levels below the port buffer" \
          $port [llength $loads] [llength $logic_loads] [llength $tree] [tree_depth [lindex $tree end]]]
}

foreach port $reset_ports {
  build_reset_tree $port $reset_tree_cells $reset_root_cell $fanout_limit
}


# scan_en is held by case analysis in the functional constraints, so its
# buffer tree needs the case ports included
set before [instance_names]
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
record_hold_cells $before place
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ Results --
estimate_parasitics -placement
report_stage place
save_stage place
write_verilog $build_dir/place.v
