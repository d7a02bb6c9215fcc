# ----------------------------------------------------------------------------
# liberty.tcl : timing view of a routed level at one corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set design     $::env(DESIGN)
set corner     $::env(CORNER)
set lib_file   $::env(LIB_FILE)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]

# One corner a session: with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the next level
foreach lib [concat [liberty_files $corner] $block_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)

# The corner's stand-alone functional constraints without set_driving_cell,
# which would add the driver's delay to every arc of the view
read_sdc $::env(SDC_FILE)

# Derates act once, where the view is used
foreach edge {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $edge $kind 1.0
  }
}

write_timing_model -library_name ${design}_$corner $lib_file.part
file rename -force $lib_file.part $lib_file
