# ==============================================================================
# route.tcl
# Detailed routing with antenna repair rounds
# ==============================================================================

proc antenna_nets {file} {
  set handle [open $file]
  set nets [regexp -all -inline -line {^Net: \S+} [read $handle]]
  close $handle
  return [lmap net $nets {lindex $net 1}]
}

# Names of the placed cells
proc placed_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Only cells added since before move. In the top's trunk step of one build the
# diodes' legalization moved other cells up to 27.3 um off their routed wires,
# and the next detailed route left 99 nets open (DRT-0206).
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal routes stay on the layers of set_routing, with pins reached on
# Metal1. The router stops after 64 passes whatever remains, and the stage
# then fails on any marker. Fill takes every free site, so it comes out while
# diodes go in. After detailed routing the repair takes one pass a round.
# Returns the number of antenna rounds.
proc route_in_detail {stage} {
  global reports results kit_fill_cells
  set route_options [list -output_drc $reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 64]
  detailed_route {*}$route_options

  set antenna_report $reports/${stage}_antennas.txt
  set rounds 0
  while {[check_antennas -report_file $antenna_report] > 0} {
    puts "STAGE $stage antenna_round $rounds nets [antenna_nets $antenna_report]"
    if {$rounds >= 5} {
      write_db $results/${stage}_failed.odb
      utl::error FLW 100 "Antenna violations remain after $rounds rounds of repair."
    }
    remove_fillers
    set before [placed_cells]
    repair_antennas sg13g2_antennanp -iterations 1
    legalize_new_cells $before
    filler_placement $kit_fill_cells
    global_connect
    detailed_route {*}$route_options
    incr rounds
  }
  return $rounds
}

# Markers that the router's last pass left
proc route_markers {stage} {
  global reports
  set markers 0
  if {[file exists $reports/${stage}_drc.rpt]} {
    set handle [open $reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  return $markers
}
