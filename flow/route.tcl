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
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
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
