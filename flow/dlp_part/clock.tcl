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

set offset [fe_offset]
set port_buffer_inst [[lindex [[[$block findBTerm clk_fe] getNet] getITerms] 0] getInst]
set root_net [[$port_buffer_inst findITerm X] getNet]
set added 0
while {$offset < $fe_offset_target && $added < $fe_delay_limit} {
  incr added
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
  set cell [insert_buffer -load_pins $loads -buffer_cell $fe_delay_buffer \
              -buffer_name fe_delay_$added -net_name fe_delay_$added]
  set root_net [[$cell findITerm X] getNet]
  $root_net setSigType CLOCK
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
