# ==============================================================================
# common.tcl
# Shared loading, constraint and checkpoint steps for OpenROAD
# ==============================================================================

source $::env(FLOW_DIR)/kit.tcl

set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
source $::env(FLOW_DIR)/$design/settings.tcl

# Every run is pinned to the same thread count so that it repeats exactly
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

proc read_libraries {} {
  foreach lib [concat [corner_libraries slow] [block_libraries slow]] {
    read_liberty $lib
  }
}

# Cell and SRAM views of one corner (slow, typ or fast)
proc corner_libraries {corner} {
  global kit_slow_lib kit_sram_slow_lib kit_typ_lib kit_sram_typ_lib kit_fast_lib kit_sram_fast_lib
  set libraries [dict create \
    slow [list $kit_slow_lib $kit_sram_slow_lib] \
    typ  [list $kit_typ_lib  $kit_sram_typ_lib] \
    fast [list $kit_fast_lib $kit_sram_fast_lib]]
  if {![dict exists $libraries $corner]} {
    utl::error FLW 120 "Corner $corner is not slow, typ or fast."
  }
  return [dict get $libraries $corner]
}

# Hardened blocks' views of one corner, each beside its slow view
proc block_libraries {corner} {
  set libraries {}
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    set corner_lib [regsub {_slow\.lib$} $lib _$corner.lib]
    if {$corner_lib eq $lib && $corner ne "slow" || ![file exists $corner_lib]} {
      utl::error FLW 122 "Block view $lib has no $corner view beside it."
    }
    lappend libraries $corner_lib
  }
  return $libraries
}

proc read_physical_views {} {
  global kit_tech_lef kit_cell_lef kit_sram_lef
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  read_lef $kit_sram_lef
  foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A constraint that matches nothing only warns in OpenSTA: any warning while
# the SDC is read stops the run instead.
proc read_constraints {sdc} {
  global kit_platform
  if {![file exists $sdc]} {
    utl::error FLW 1 "SDC $sdc is missing."
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages]
  if {$warnings > 0} {
    utl::error FLW 2 "$sdc gave $warnings warnings while it was read."
  }

  set_variation
  source $kit_platform/setRC.tcl
}

# On-chip variation of the specification, on cells and nets
proc set_variation {} {
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
}

proc load_stage {database} {
  global results
  read_libraries
  read_db $results/$database
  read_constraints $::env(SDC)
}

# Buffering and repair pass by the nets of inputs held by case analysis
# (test_mode), which then keep an unbuffered net across the die. The case
# analysis is lifted while they are buffered and put back after.
proc lift_case_analysis {} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value eq "0" || $value eq "1"} {
      lappend held [get_name $port] $value
      unset_case_analysis $port
    }
  }
  return $held
}

proc restore_case_analysis {held} {
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

proc check_constrained {} {
  global reports
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
  set messages [utl::teeStringEnd]
  set handle [open $reports/check_setup.txt w]
  puts $handle $messages

  # A hardened block's timing view checks the release of an asynchronous
  # reset against its clock, but its assertion has no arc, so OpenSTA lists
  # the pin as unconstrained. Such a pin passes when its release is checked.
  set faults 0
  set section ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      if {![string match "unconstrained endpoint*" $section]} {
        incr faults
      }
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || ![string match "unconstrained endpoint*" $section]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]
        && [llength [find_timing_paths -path_delay max -rise_to $pin]] > 0
        && [llength [find_timing_paths -path_delay max -fall_to $pin]] == 0} {
      puts $handle "release checked, assertion asynchronous: $name"
    } else {
      incr faults
    }
  }
  close $handle
  if {$faults > 0} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked logic, see $reports/check_setup.txt."
  }
}

proc report_stage {stage} {
  global reports
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set area  [sta::format_area [rsz::design_area] 0]
  set utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]
  puts [format "STAGE %-10s setup_wns_ns %.3f setup_tns_ns %.2f area_um2 %s utilization_pct %s" \
    $stage [expr {$worst * 1e9}] [expr {$total * 1e9}] $area $utilization]
  set handle [open $reports/$stage.metrics w]
  puts $handle [format "setup_wns_ns    %.3f" [expr {$worst * 1e9}]]
  puts $handle [format "setup_tns_ns    %.2f" [expr {$total * 1e9}]]
  puts $handle [format "area_um2        %s" $area]
  puts $handle [format "utilization_pct %s" $utilization]
  close $handle
}

proc write_stage {database} {
  global results
  write_db $results/$database.tmp
  file rename -force $results/$database.tmp $results/$database
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid, in one of
# the orientations that the floorplan allows, and overlaps no other macro.
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      utl::warn FLW 20 "Macro $name is not fixed."
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 21 "Macro $name lies outside the core."
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::warn FLW 22 "Macro $name is off the manufacturing grid."
      incr faults
    }
    if {[lsearch $allowed_orientations [$inst getOrient]] < 0} {
      utl::warn FLW 23 "Macro $name has orientation [$inst getOrient]."
      incr faults
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::warn FLW 24 "Macros $name and [$other getName] overlap."
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 25 "$faults macro placement faults."
  }
  puts "MACROS [llength $macros] legal"
}

# ------------------------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------------------------

# Not kept in the database, so every stage that estimates routes sets them.
# A clock range of its own changes how the global router takes clock nets
# even where it equals the signals' range, so it is given only where the
# ranges differ.
proc set_routing {} {
  global signal_layers clock_layers layer_adjustments
  if {$clock_layers eq $signal_layers} {
    set_routing_layers -signal $signal_layers
  } else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net, and each supply net
# is one piece from its pins to every instance. Before detailed placement the
# cells are off the rails, so only the macros and the grid are traced.
proc check_supplies {placed} {
  global reports
  set block  [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
        incr floating
      }
    }
  }
  if {$floating > 0} {
    utl::error FLW 41 "$floating supply pins are on no net."
  }
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
    } else {
      check_power_grid -net $net -error_file $reports/power_grid_$net.rpt -floorplanning
    }
  }
  puts "SUPPLIES connected"
}
