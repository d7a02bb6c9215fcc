# -----------------------------------------------------------------------------
# read_layout.tcl : one level's layout and settings for the checks
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set def_file $::env(DEF)
if {![info exists ::env(BLOCK_DIR)]} {
  set ::env(BLOCK_DIR) build/dlp_part
}

source flow/common/settings.tcl
source flow/$level/setup.tcl
source flow/common/util.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat [sram_lefs] $block_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# =============================================================================
# Targets
# =============================================================================

# Utilization in percent, over the band alone at the top. The outline is set
# from the placed cell area at the target, and the clock tree, hold cells and
# repair after placement add about 2 points, so a level more than 3 points
# off its target has an outline that no longer fits its cells.
dict set utilization_target dlp_part 62.0
dict set utilization_target dlp_top  60.0
set utilization_tolerance 3.0

# =============================================================================
# Results
# =============================================================================

set failures 0
set failed_items {}

proc result {item passed detail} {
  global failures failed_items
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
    lappend failed_items "$item, $detail"
  }
}

# A failing check also ends with one result line, which a listed miss in the
# pending list quotes
proc verdict {check} {
  global failures failed_items level
  if {$failures > 0} {
    puts "[string tolower $check] check: $level fails [join $failed_items {; }]"
    puts "[string toupper $check] CHECK FAIL $level: $failures failed"
    exit 1
  }
  puts "[string toupper $check] CHECK PASS $level"
  exit 0
}

# =============================================================================
# Geometry
# =============================================================================

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc area_um2 {box} {
  lassign $box lx ly ux uy
  return [expr {($ux - $lx) * ($uy - $ly)}]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux - 1e-3 && $blx < $aux - 1e-3 && $aly < $buy - 1e-3 && $bly < $auy - 1e-3}]
}

proc is_fill {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_SPACER"}]
}

# Hardened partitions of the top, west to east
proc partitions {} {
  global block_master
  if {![info exists block_master]} {
    return {}
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
            [instances_of $block_master]]
}

# Cells and macros over the core, or at the top over the band below the
# partitions, where a cell counts when its centre lies in the band
proc utilization {} {
  global block
  lassign [box_um [$block getCoreArea]] lx ly ux uy
  set parts [partitions]
  if {[llength $parts] > 0} {
    set uy [tcl::mathfunc::min {*}[lmap part $parts {microns [[$part getBBox] yMin]}]]
  }
  set used  0.0
  set spare 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master] || [lsearch -exact $parts $inst] >= 0} {
      continue
    }
    lassign [box_um [$inst getBBox]] clx cly cux cuy
    set x [expr {($clx + $cux) / 2}]
    set y [expr {($cly + $cuy) / 2}]
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set used [expr {$used + [master_area $master]}]
      if {[string match spare_* [$inst getName]]} {
        set spare [expr {$spare + [master_area $master]}]
      }
    }
  }
  set area [area_um2 [list $lx $ly $ux $uy]]
  return [list [expr {100.0 * $used / $area}] $used $area $spare]
}

proc utilization_result {} {
  global level utilization_target utilization_tolerance
  set target [dict get $utilization_target $level]
  lassign [utilization] measured used area spare
  result utilization [expr {abs($measured - $target) <= $utilization_tolerance}] \
    [format "%.1f%% (%.0f of %.0f um2), %.1f%% without the %.0f um2 of spare cells, target %.0f%% within %.0f points" \
       $measured $used $area [expr {100.0 * ($used - $spare) / $area}] $spare $target $utilization_tolerance]
}
