# ----------------------------------------------------------------------------
# clock.tcl : dlp_part clock trees, store clock lead and clk_fe offset
# ----------------------------------------------------------------------------

source flow/dlp_part/setup.tcl
set input_db     place
set timing_modes {func shift}
set tree_built   0
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/clock.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------- Clock ports --
# The clock ports' buffers drive the trees' first branches, which a port
# buffer of the usual size left at 0.41 ns of slew
foreach port {clk_core clk_fe} {
  set inst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $clock_port_buffer]
  $inst setDoNotTouch 1
}
estimate_parasitics -placement

# ------------------------------------------------------------------- Trees --
# The store macros come off the tree while it is built, or the tree builder
# balances them against the registers and takes away their lead
set detached [detach_macro_clocks $store_master $store_clock_pins]

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew                     $clock_max_skew \
  -max_slew                     $clock_max_slew
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------- Root wires --
# Each port buffer drove its tree's first branches across the partition at
# up to 0.41 ns of slew. A strong driver now stands at the middle of those
# branches, with repeaters on the way from the port every reach or less.
# Returns the driver.
proc drive_root {port} {
  global clock_root_buffer clock_wire_reach
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set root_net [[$port_buffer findITerm X] getNet]
  set loads {}
  set load_x 0.0
  set load_y 0.0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
      lassign [iterm_location $iterm] x y
      set load_x [expr {$load_x + double($x) / $dbu}]
      set load_y [expr {$load_y + double($y) / $dbu}]
    }
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  lassign [iterm_location [$port_buffer findITerm X]] x y
  set port_x [expr {double($x) / $dbu}]
  set port_y [expr {double($y) / $dbu}]

  set driver [insert_buffer -load_pins $loads -buffer_cell $clock_root_buffer \
                -buffer_name ${port}_root_clock -net_name ${port}_root_clock -location [list $load_x $load_y]]
  [[$driver findITerm X] getNet] setSigType CLOCK
  set length [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
  set count  [expr {int(ceil($length / $clock_wire_reach)) - 1}]
  set next   $driver
  for {set i $count} {$i >= 1} {incr i -1} {
    set share [expr {double($i) / ($count + 1)}]
    set cell [insert_buffer -load_pins [list [sta_pin [$next findITerm A]]] -buffer_cell $clock_root_buffer \
                -buffer_name ${port}_repeat_${i}_clock -net_name ${port}_repeat_${i}_clock \
                -location [list [expr {$port_x + $share * ($load_x - $port_x)}] [expr {$port_y + $share * ($load_y - $port_y)}]]]
    [[$cell findITerm X] getNet] setSigType CLOCK
    set next $cell
  }
  puts [format "%s: driver at %.0f, %.0f um, %d repeaters over %.0f um" $port $load_x $load_y $count $length]
  return $driver
}

drive_root clk_core
set fe_driver [drive_root clk_fe]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ Store clocks --
# Each macro's two clock pins share one buffer, taken off the clk_core tree
# where it arrives about store_clock_lead before the registers that feed the
# macros and take their read data
set store_inputs  {}
set store_outputs {}
foreach inst [instances_of $store_master] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend store_outputs [sta_pin $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend store_inputs [sta_pin $iterm]
    }
  }
}
set store_neighbours [fanout_register_clock_pins $store_outputs]
foreach pin [get_fanin -to $store_inputs -startpoints_only] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend store_neighbours $pin
  }
}
set feed [hang_macro_clocks $detached clk_core $store_clock_lead $store_neighbours func_slow \
            $store_clock_reach $clock_fanout_limit $store_clock_buffer]
puts "Store clocks fed from $feed"
detailed_placement
estimate_parasitics -placement


# --------------------------------------------------------- clk_fe offset --
# The capture registers on clk_fe must see their edge 0.2 ns to 0.4 ns after
# the masking registers see clk_core. Buffers go in ahead of the whole
# clk_fe tree, so that the forwarded fe_clk moves with the captures.
set capture [register_clock_pins clk_fe]
set masking [fanout_register_clock_pins [output_pins_of $capture]]

proc fe_offset {} {
  global capture masking
  set fe   [lindex [arrival_spread $capture clk_fe func_slow] 1]
  set core [lindex [arrival_spread $masking clk_core func_slow] 1]
  return [expr {$fe - $core}]
}

# The delay buffers go in ahead of the clk_fe driver, so that each drives a
# short net
set offset [fe_offset]
set driver $fe_driver
lassign [iterm_location [$driver findITerm A]] x y
set dbu [$block getDefUnits]
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set added 0
while {$offset < $fe_offset_target && $added < $fe_delay_limit} {
  incr added
  set cell [insert_buffer -load_pins [list [sta_pin [$driver findITerm A]]] -buffer_cell $fe_delay_buffer \
              -buffer_name fe_delay_$added -net_name fe_delay_$added -location $location]
  [[$cell findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set offset [fe_offset]
  puts [format "clk_fe offset with %d delay buffers: %.3f ns" $added $offset]
}
if {$offset < $fe_offset_low || $offset > $fe_offset_high} {
  puts [format "Warning: clk_fe offset %.3f ns outside %.1f to %.1f ns" $offset $fe_offset_low $fe_offset_high]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------ Report --
set store_pins {}
foreach item $detached {
  lassign $item inst pin
  lappend store_pins [sta_pin [$inst findITerm $pin]]
}
report_clock_tree $build_dir/clock.summary.txt $timing_scenes [list \
  [list "capture registers (clk_fe)"  clk_fe   $capture] \
  [list "masking registers (clk_core)" clk_core $masking] \
  [list "store clock pins (clk_core)"  clk_core $store_pins] \
  [list "store neighbour registers (clk_core)" clk_core $store_neighbours]]
report_cts -out_file $build_dir/clock.cts.rpt

# Repair steps keep their hands off the hand-built clock cells and nets
hold_clock_cells $held_clock_cells

save_stage clock
