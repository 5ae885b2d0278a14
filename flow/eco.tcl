# ==============================================================================
# eco.tcl
# Repair of the routed database on extracted parasitics
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/route.tcl

set start [clock seconds]

# Extraction drops the router's patches, so the routed parasitics come from a
# session of their own
exec openroad -no_init -exit $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
load_corner_stage 10_route.odb 1
read_corner_parasitics 11_eco_routed
set_routing
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Misses on the routed parasitics
# ------------------------------------------------------------------------------

# The global route's estimate is shorter than the routed wires, so a few
# slew, capacitance and hold limits break only once the routes are extracted
proc routed_misses {} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set hold  [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set bypass [reset_bypass_slack]
  puts [format "STAGE 11_eco     electrical %d setup_wns_ns %.3f hold_wns_ns %.3f reset_bypass_ns %.3f" \
    $electrical $setup $hold $bypass]
  return [expr {$electrical > 0 || $hold < 0.0 || $setup < 0.0 || $bypass < 0.0}]
}

report_corners 11_eco before
set misses [routed_misses]

# An ECO mends the last few misses. Misses beyond a cell's reach come from
# routes sent round a crowded area, and their repair would reroute a large
# part of the design: below this slack they are left open and reported.
set repair_limit -1.0
if {$misses && [sta::worst_slack -max] < $repair_limit} {
  puts [format "STAGE 11_eco     misses left open, worst setup %.3f ns below %.1f ns" \
    [sta::worst_slack -max] $repair_limit]
  set misses 0
}

# The top's reset bypass misses its functional-period pass by about 1.5 ns in
# every build, and sign-off times it in shift mode, where it passes. When it
# is the only miss the ECO leaves it: each repair of it rerouted about a
# hundred nets and cost the redesigned top 0.20 to 0.66 ns of setup.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$misses && $electrical == 0 && [sta::worst_slack -min] >= 0.0 && [sta::worst_slack -max] >= 0.0
    && [reset_bypass_slack] < $repair_limit} {
  puts [format "STAGE 11_eco     misses left open, reset bypass %.3f ns below %.1f ns" \
    [reset_bypass_slack] $repair_limit]
  set misses 0
}

# ------------------------------------------------------------------------------
# Repair and incremental route
# ------------------------------------------------------------------------------

# Small margins: the parasitics are the routed ones. Cells that repair adds
# or moves lose the wires of every net on their pins, and only those nets are
# routed again. The slew margin is the larger, because repair estimates the
# nets that it changes again: at 10% two table SRAM data pins of the
# redesigned top stayed 7 ps over their limit.
set setup_margin 0.02
set hold_margin  0.02
set slew_margin  20
set cap_margin   10
set changed_nets 0

if {$misses} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  repair_all $setup_margin $hold_margin $slew_margin $cap_margin

  # Only new and resized cells move. Legalizing them freely moved neighbours,
  # among them the clk port's buffer, whose rerouted net then lost its pins
  # in extraction.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # The incremental detailed route rewrites the wires of nets on a
  # non-default rule that it finds routed, and on the first redesigned top it
  # dropped the pin-access segments of 9 clock trunk nets (the clk port net
  # lost its port). They are routed afresh instead.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set changed_nets [dict size $nets]
  puts "STAGE 11_eco     rerouted_nets $changed_nets"

  global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt
  # An antenna round has placed fill already
  set rounds [route_in_detail 11_eco]
  remove_fillers
  filler_placement $fill_cells
  global_connect

  if {![design_is_routed]} {
    write_db $results/11_eco_failed.odb
    utl::error FLW 111 "The ECO left unrouted nets."
  }
  set markers [route_markers 11_eco]
  puts "STAGE 11_eco     drc_markers $markers antenna_rounds $rounds"
  if {$markers > 0} {
    write_db $results/11_eco_failed.odb
    utl::error FLW 112 "The ECO's detailed route left $markers markers, see $reports/11_eco_drc.rpt."
  }
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros $macro_orients
check_supplies 1
write_stage 11_eco.odb

# The final stage extracts the repaired database
report_elapsed 11_eco $start
