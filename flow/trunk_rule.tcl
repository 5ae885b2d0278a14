# ==============================================================================
# trunk_rule.tcl
# Clock trunk rule over the router's pin tapers
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route.tcl

set start [clock seconds]

# flow/trunk_rule.py widens the trunk wires to their rule and lists the
# routed nets that pass closer than the rule's spacing. Those nets are routed
# again here, with the trunk nets held as special wires inside keep-outs, and
# the trunk nets are then restored and measured once more. If any step
# fails, the ECO's database stays as it is and the clock trunk check reports
# the tapers.
set ecodb    $results/11_eco.odb
set held     11_eco_trunk_held.odb
set routed   $results/11_eco_trunk_routed.odb
set restored $results/11_eco_trunk.odb
set flow_dir $::env(FLOW_DIR)

proc trunk_step {args} {
  global flow_dir
  set lines [exec openroad -python -exit $flow_dir/trunk_rule.py {*}$args 2>@ stderr]
  set summary ""
  foreach line [split $lines "\n"] {
    if {[regexp {^(TRUNK|trunk_rule)} $line]} {
      puts $line
      set summary $line
    }
  }
  return $summary
}

# Returns the reason the rule could not be kept, or nothing
proc apply_rule {} {
  global ecodb held routed restored results reports

  set widened [trunk_step widen $ecodb $results/$held]
  if {![regexp {(widened_nets \d+) .* reroute_nets (\d+) faults (\d+)$} $widened -> count reroute faults]} {
    return "widening stopped: $widened"
  }
  if {$faults > 0} {
    return "faults $faults"
  }

  # Nets within the rule's spacing
  if {$reroute > 0} {
    load_corner_stage $held 1
    set_routing

    # The trunk nets' cells stay under their held wires while an antenna
    # round legalizes its diodes
    set block [ord::get_db_block]
    set locked {}
    foreach net [$block getNets] {
      if {[$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
          }
        }
      }
    }
    set rounds [route_in_detail 11_eco_trunk]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {![design_is_routed]} {
      return "unrouted nets after the route"
    }
    set markers [route_markers 11_eco_trunk]
    if {$markers > 0} {
      return "route_markers $markers (see $reports/11_eco_trunk_drc.rpt)"
    }
    puts "STAGE 11_eco     trunk_rule rerouted_nets $reroute antenna_rounds $rounds drc_markers 0"
    write_db $routed
  } else {
    file copy -force $results/$held $routed
  }

  # Trunk nets restored and measured
  file delete $restored
  set summary [trunk_step restore $routed $restored $results/$held]
  if {![file exists $restored]} {
    return "restore: $summary"
  }
  file rename -force $restored $ecodb
  puts "STAGE 11_eco     trunk_rule kept $count rerouted_nets $reroute"
  return ""
}

# A failed step leaves its databases for inspection
if {[catch {apply_rule} reason]} {
  set reason "error: $reason"
}
if {$reason eq ""} {
  file delete $routed $results/$held
} else {
  puts "STAGE 11_eco     trunk_rule dropped, $reason"
}
report_elapsed 11_eco_trunk $start
