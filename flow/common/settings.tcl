# ----------------------------------------------------------------------------
# settings.tcl : kit files and cell choices for every stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Kit files --
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set rc_settings  $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/IHP_rcx_patterns.rules

# Corner parasitics come from the kit's calibrated pattern rules with the
# capacitance spread that sign-off applies. The kit's corner rule sets
# derived for Magic give 2.5 to 3.2 times that capacitance, far above a
# parallel-plate estimate, and are not used.
set rcx_corner_scale {slow 1.12 typ 1.00 fast 0.88}

# The pattern rules are written for OpenRCX, so the layout is extracted in
# OpenROAD from a DEF of the session's block, as sign-off extracts it. The
# layout tool's own extractor reads the same rules to about 5% more
# capacitance on a typical net. Each corner's capacitance goes in through the
# SPEF's unit, and a block view is found by its LEF's name in block_lefs.
# Writes one SPEF for each corner of the dict corner -> file.
proc write_corner_spefs {spef_files} {
  global tech_lef cell_lef rcx_rules rcx_corner_scale
  set lefs [concat [list $tech_lef $cell_lef] [sram_lefs]]
  set views [expr {[info exists ::block_lefs] ? $::block_lefs : {}}]
  foreach lib [[ord::get_db] getLibs] {
    set known 0
    foreach lef [concat $lefs $views] {
      if {[file rootname [file tail $lef]] eq [$lib getName]} {
        set known 1
        if {[lsearch -exact $lefs $lef] < 0} {
          lappend lefs $lef
        }
      }
    }
    if {!$known} {
      error "no LEF file in block_lefs for the views of [$lib getName]"
    }
  }

  # OpenROAD session
  set work [lindex [dict values $spef_files] 0].rcx
  file delete -force $work
  file mkdir $work
  write_def $work/layout.def
  set script [open $work/extract.tcl w]
  foreach lef $lefs {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $work/layout.def]
  puts $script [list extract_parasitics -ext_model_file $rcx_rules]
  puts $script [list write_spef $work/nominal.spef]
  close $script
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  if {[catch {exec $openroad -no_init -no_splash -exit -threads 1 $work/extract.tcl > $work/extract.log 2>@1}] ||
      ![file exists $work/nominal.spef]} {
    error "extraction failed, see $work/extract.log"
  }

  # Corner capacitance
  set in [open $work/nominal.spef r]
  set nominal [read $in]
  close $in
  dict for {corner spef_file} $spef_files {
    set scale [dict get $rcx_corner_scale $corner]
    set text $nominal
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
      error "no capacitance unit in $work/nominal.spef"
    }
    set out [open $spef_file w]
    puts -nonewline $out $text
    close $out
  }
  file delete -force $work
}

proc read_corner_parasitics {corner spef_file} {
  write_corner_spefs [dict create $corner $spef_file]
  read_spef $spef_file
}

set layer_map    $platform_dir/sg13g2.lyt
set cell_gds     $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds

set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# Liberty suffix of each corner, cells and memories
set cell_corners {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m55C}

# Cell views of one corner, memories last
# The cells' Liberty is the platform's, which sign-off reads. The kit's own
# copy is a later revision whose pin capacitance ranges and some constraint
# tables differ, by up to 13%.
proc liberty_files {corner} {
  global kit_dir platform_dir sram_masters cell_corners sram_corners
  set files [list $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  foreach master $sram_masters {
    lappend files $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
  return $files
}

proc sram_lefs {} {
  global kit_dir sram_masters
  set files {}
  foreach master $sram_masters {
    lappend files $kit_dir/sg13g2_sram/lef/$master.lef
  }
  return $files
}

# ------------------------------------------------------------ Cell choices --
# Registers map to the plain twin of the scan flop only, so the scan swap is
# one to one. The set-and-reset scan flop stays usable for registers that
# reset to 1, since the kit has no plain flop with a set.
set dont_use_cells {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_antennanp
}

# Delay cells stay out of synthesis and placement, and serve repair from the
# clock tree on
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The kit's SRAM inputs need about 0.1 ns of hold slack behind the tree. The
# constraints' 0.05 ns of hold uncertainty rises to 0.12 ns at their clock
# pins while repair runs, which with the stage's margin of 0.03 ns gives them
# that slack and pads no other register for it.
set sram_clock_pins       {*/A_CLK */B_CLK}
set sram_hold_uncertainty 0.12

# Slew limit on every net while the flow repairs, in ns
set data_max_slew 0.50

set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set port_buffer  sg13g2_buf_4

# ---------------------------------------------------------------------- Scan --
set scan_flop       sg13g2_sdfrbpq_1
set scan_flop_plain sg13g2_dfrbpq_1
set scan_flops      {sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1}
set lockup_latch    sg13g2_dllrq_1
set scan_chain_max  1000

# First stages of the synchronizer wrappers, never a chain end
set sync_first_stage {*stage1*}

# The clock divider takes clk_core ahead of the root muxes, nearly a whole
# tree earlier than every other register, and test_mode bypasses it. Its two
# registers stay out of the chains.
set scan_exclude {u_crg.clk_fe_div* u_crg.clk_link_div*}
