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
# Port budgets at sign-off's reference registers
# ------------------------------------------------------------------------------

# With both corners loaded, at_mean_arrival takes one reference register for
# the two, while sign-off loads one corner a session and takes the register
# nearest that corner's mean. On the top of release 1.1's first builds the two
# clk references were 41 ps apart at fast, so a port hold miss of -0.029 ns at
# sign-off read +0.012 ns here and the ECO left it. Once the routed
# parasitics are read, each port delay is moved by that gap at the corner
# where it binds: maximum values at slow and minimum values at fast.
proc corner_reference_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name $corner]} {
      set time [dict get $rising $name $corner]
      lappend ranked [list [expr {abs($time - [dict get $means $corner])}] [get_full_name $pin] $time]
    }
  }
  if {![llength $ranked]} {
    utl::error FLW 130 "Clock $clock reaches no register upright at the $corner corner."
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc pin_arrival {name clock corner} {
  set pin [get_pins $name]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock $corner]} {
    utl::error FLW 131 "Reference pin $name has no $clock arrival at the $corner corner."
  }
  return [dict get $rising $clock $corner]
}

# Port delays that have a reference pin, as {command value rest} from the
# SDC that the session holds
proc referenced_port_delays {} {
  global reports
  set file $reports/port_references.sdc
  write_sdc -no_timestamp -digits 6 $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $file
  set delays {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line] || ![regexp -- {-reference_pin} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (-clock \[get_clocks \{\S+\}\] .*-(min|max) .*-reference_pin \[get_pins \{[^\}]+\}\] .*)$} \
        $line -> command value rest]} {
      utl::error FLW 132 "Unparsed port delay: $line"
    }
    lappend delays [list $command $value [string map {" -add_delay" ""} $rest]]
  }
  return $delays
}

proc align_port_references {} {
  set gaps [dict create]
  set targets [dict create]
  foreach delay [referenced_port_delays] {
    lassign $delay command value rest
    regexp {\-clock \[get_clocks \{(\S+)\}\] .*-(min|max) .*-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> clock side reference
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    if {![dict exists $gaps $clock,$reference,$corner]} {
      set gap [sta::time_sta_ui [expr {[corner_reference_arrival $clock $corner] - [pin_arrival $reference $clock $corner]}]]
      dict set gaps $clock,$reference,$corner $gap
      puts [format "STAGE port_reference %-5s %-4s gap_ns %7.4f %s" $clock $corner $gap $reference]
    }

    # A later reference delays an input's arrival and advances an output's
    # required time. Without -add_delay the value is replaced, where
    # -add_delay would keep the more pessimistic of the two.
    set gap [dict get $gaps $clock,$reference,$corner]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set target [expr {$value + $sign * $gap}]
    eval "$command $target $rest"
    dict set targets "$command $rest" [list $target $value $side]
  }

  # Every moved delay is read back. The sign-off helper adds a delay to a
  # port that has another clock's (scan_en in the flow), so there the more
  # pessimistic of the old and new values stands.
  foreach delay [referenced_port_delays] {
    lassign $delay command value rest
    if {![dict exists $targets "$command $rest"]} {
      utl::error FLW 133 "Port delay appeared while delays were moved: $command $value $rest"
    }
    lassign [dict get $targets "$command $rest"] target original side
    set kept [expr {abs($value - $original) < 1e-5 && ($side eq "max" ? $original > $target : $original < $target)}]
    if {abs($value - $target) > 1e-5 && !$kept} {
      utl::error FLW 134 "Port delay not moved as intended: $command $value $rest"
    }
  }
  puts "STAGE port_reference delays_moved [dict size $targets]"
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
