set views $::env(VIEWS)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist

# corner libraries
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
proc read_corner {corner} {
  switch $corner {
    slow {
      read_liberty $::cells/sg13g2_stdcell_slow_1p08V_125C.lib
      read_liberty ${::sram}_slow_1p08V_125C.lib
    }
    typ {
      read_liberty $::cells/sg13g2_stdcell_typ_1p20V_25C.lib
      read_liberty ${::sram}_typ_1p20V_25C.lib
    }
    fast {
      read_liberty $::cells/sg13g2_stdcell_fast_1p32V_m40C.lib
      read_liberty ${::sram}_fast_1p32V_m55C.lib
    }
  }
}

switch $::env(VIEW) {
  abstract {
    read_db $::env(ODB)
    write_abstract_lef -bloat_occupied_layers $views/clf_bare.lef
    source flow/abstract_antenna.tcl
  }
  parasitics {
    # A sign-off run's own parasitics are handed off where they are given,
    # so that the chip is timed on what the block was signed off with. The
    # kit's extraction rules are nominal. Sign-off and the flow spread the
    # capacitance by 12 percent either way for the slow and fast corners.
    if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
      foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        file copy -force $::env(SIGNOFF_DIR)/parasitics/$name.spef $views/clf_$corner.spef
      }
    } else {
      read_db $::env(ODB)
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
      write_spef $views/clf_typ.spef
      set stream [open $views/clf_typ.spef]
      set text [read $stream]
      close $stream
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set stream [open $views/clf_$corner.spef w]
        puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $stream
      }
    }
  }
  sdc {
    # one mode a session, so that the two modes' constraints never merge
    set mode $::env(MODE)
    read_corner slow
    read_db $::env(ODB)
    read_spef $views/clf_slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/clf_$mode.sdc
    write_sdc -no_timestamp $views/clf_$mode.sdc
  }
  alignment {
    # Worst paths between clk and aclk, with sign-off's parasitics. Their
    # slack is what the chip may spend on skew between the two clock pins,
    # beyond the specification's uncertainty. A later aclk adds to the setup
    # slack of paths into aclk and takes from their hold slack, and the
    # reverse holds for paths from aclk into clk.
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_corner $corner
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_sdc constraints/clf_$mode.sdc
    sta::set_analysis_type_cmd on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $views/clf_$corner.spef
    set report $views/reports/clock_alignment_${mode}_$corner.rpt
    report_checks -from [get_clocks clk] -to [get_clocks aclk] -path_delay max -format full_clock_expanded -digits 4 > $report
    report_checks -from [get_clocks clk] -to [get_clocks aclk] -path_delay min -format full_clock_expanded -digits 4 >> $report
    report_checks -from [get_clocks aclk] -to [get_clocks clk] -path_delay max -format full_clock_expanded -digits 4 >> $report
    report_checks -from [get_clocks aclk] -to [get_clocks clk] -path_delay min -format full_clock_expanded -digits 4 >> $report
    set stream [open $report a]
    foreach {from to check} {clk aclk max clk aclk min aclk clk max aclk clk min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check]
      if {[llength $paths] == 0} {
        puts "alignment: no $check path from $from to $to in $mode at $corner"
        exit 1
      }
      set slack_ps [expr {[get_property [lindex $paths 0] slack] * 1e3}]
      puts $stream [format "slack %s %s %s %s %s %.1f ps" $mode $corner $from $to $check $slack_ps]
    }
    close $stream
  }
  timing {
    # One corner a session, because a view written with several corners
    # loaded takes the slow corner's clock-to-output at the fast one too.
    set corner $::env(CORNER)
    read_corner $corner
    read_db $::env(ODB)
    read_spef $views/clf_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/clf_views.sdc
    write_timing_model -library_name clf_$corner -cell_name clf $views/clf_$corner.lib
  }
}
