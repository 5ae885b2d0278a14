# ==============================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# A hardened block gives its fast view beside its slow one
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  foreach corner {slow fast} {
    foreach lib [block_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The kit's extraction rules are nominal. Sign-off times the slow corner
# with their capacitance times 1.12 and the fast one times 0.88 (the spread
# of the kit's other rule sets), so the platform's wire estimates are scaled
# alike, corner by corner.
set corner_capacitance_scale {slow 1.12 fast 0.88}

proc set_corner_rc {} {
  global kit_platform corner_capacitance_scale
  set handle [open $kit_platform/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  dict for {corner scale} $corner_capacitance_scale {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s(.*)-capacitance\s+(\S+)(.*)$} $line \
          -> command before capacitance after]} {
        continue
      }
      set scaled [expr {$capacitance * $scale}]
      {*}$command -corner $corner {*}$before -capacitance $scaled {*}$after
    }
  }
}

# Once the tree is built, the SDC propagates the clock and counts the port
# budgets from the registers' mean arrival
proc load_corner_stage {database tree_built} {
  global results
  set ::clock_tree_built $tree_built
  read_corner_libraries
  read_db $results/$database
  read_constraints $::env(SDC)
  set_corner_rc
}

# ------------------------------------------------------------------------------
# Reset bypass
# ------------------------------------------------------------------------------

# In the test modes test_mode bypasses every reset synchroniser, so rst_n
# reaches each flop's reset directly within its bound. The flow's SDC holds
# test_mode low, so those paths get a setup pass of their own.
proc reset_bypass_slack {} {
  set_case_analysis 1 [get_ports test_mode]
  set slack [sta::worst_slack -max]
  set_case_analysis 0 [get_ports test_mode]
  return $slack
}

proc repair_reset_bypass {setup_margin} {
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup -setup_margin $setup_margin
  set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Misses far beyond a cell's reach come from nets that the router sent round
# a crowded area, and their repair cannot be routed incrementally: on the top,
# one net of 0.81 pF went 4 mm round the hub's foot (setup -5.9 ns), and the
# incremental route after repair did not converge. Below this setup slack in
# ns, global route leaves repair to the ECO stage, and the ECO leaves the miss
# open and reports it.
set repair_limit -1.0

# Slew and capacitance with every input free, then setup, the reset bypass
# and hold, each with its margin in ns (slew and capacitance in percent)
proc repair_all {setup_margin hold_margin slew_margin cap_margin} {
  set held [lift_case_analysis]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  restore_case_analysis $held
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_reset_bypass $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst setup and hold slack at each corner: flow as the SDC reads, functional
# with scan_en held low, test with test_mode and scan_en held high (at the
# functional period, which is stricter than the shift clock)
proc report_corners {stage label} {
  global reports
  set held 0
  if {$label eq "functional"} {
    set_case_analysis 0 [get_ports scan_en]
    set held 1
  }
  if {$label eq "test"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set held 1
  }
  set handle [open $reports/$stage.metrics a]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    puts [format "STAGE %-10s %-10s %-4s setup_wns_ns %.3f hold_wns_ns %.3f" \
      $stage $label $corner $setup $hold]
    puts $handle [format "%s_%s_setup_ns %.3f" $label $corner $setup]
    puts $handle [format "%s_%s_hold_ns  %.3f" $label $corner $hold]
  }
  close $handle
  if {$held} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Paths, electrical limits and clock figures of a stage
proc report_stage_timing {stage} {
  global reports
  set file $reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 3 -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 3 -format full_clock_expanded >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.txt
  report_clock_skew -digits 3 > $reports/${stage}_clock.txt
  report_clock_min_period >> $reports/${stage}_clock.txt
}

# Elapsed time of a stage, for the run table
proc report_elapsed {stage start} {
  puts [format "STAGE %-10s elapsed_s %d" $stage [expr {[clock seconds] - $start}]]
}
