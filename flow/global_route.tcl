# ==============================================================================
# global_route.tcl
# Global route, repair on its parasitics and antenna diodes
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl

set start [clock seconds]
load_corner_stage 7_repair.odb 1
set_routing
set_dont_use $kit_dont_use

# ------------------------------------------------------------------------------
# Port and block pin diodes
# ------------------------------------------------------------------------------

# The routed check sees neither the wire that a parent routes to this level's
# inputs, nor the gates and wires inside a hardened block, whose abstract
# states no antenna values. A diode therefore goes beside each gate that an
# input port drives, beside each input of each block and beside each gate
# that a block drives. The router may still join a diode to its gate on an
# upper layer only, so the GDS is checked flat as well (scripts/antenna_gds).
#
# An SRAM input's own wire takes up to 70 of the 200 ratio (its view's
# ANTENNAMAXAREACAR), so each SRAM input gets a diode at its pin as well.
# The SRAMs' outputs state their drivers' diffusion.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc place_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master block_diode_$diode_count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}

# Beside each cell input on the net
proc place_gate_diodes {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
      lassign [[$load getInst] getLocation] x y
      place_diode $net $x $y
    }
  }
}

# Input ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"
      || [lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  place_gate_diodes $net
}
set port_diode_count $diode_count

# Blocks and SRAMs
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set sram [expr {[[$inst getMaster] getName] eq $kit_sram_cell}]
  set outline [$inst getBBox]
  set gap [expr {2 * $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$iterm getSigType]] >= 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the edge nearest the pin
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set distances [dict create \
        west  [expr {$x - [$outline xMin]}] east  [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      switch $edge {
        west  { set x [expr {[$outline xMin] - $gap}] }
        east  { set x [expr {[$outline xMax] + $gap}] }
        south { set y [expr {[$outline yMin] - $gap}] }
        north { set y [expr {[$outline yMax] + $gap}] }
      }
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal] && !$sram} {
      place_gate_diodes $net
    }
  }
}
puts "STAGE 8_grt port_diodes $port_diode_count block_pin_diodes [expr {$diode_count - $port_diode_count}]"
if {$diode_count > 0} {
  detailed_placement
  check_placement -verbose
  global_connect
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow left here only slows the detailed router and ends in shorts, so
# the stage stops on any
proc route_globally {label} {
  global reports results
  utl::teeStringBegin
  if {[catch {
    global_route -verbose -congestion_report_file $reports/8_grt_congestion_$label.rpt
  } message]} {
    utl::teeStringEnd
    write_db $results/8_grt_failed.odb
    error $message
  }
  set messages [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> usage overflow]} {
    utl::error FLW 90 "The global route gave no overflow figure."
  }
  puts "STAGE 8_grt $label route_usage_pct $usage route_overflow $overflow"
  if {$overflow > 0} {
    write_db $results/8_grt_failed.odb
    utl::error FLW 91 "The global route overflows on $overflow edges."
  }
  return [list $usage $overflow]
}

# Repair under the incremental route, then legalization
proc repair_and_route {report} {
  global setup_margin hold_margin slew_margin cap_margin
  global_route -start_incremental
  repair_all $setup_margin $hold_margin $slew_margin $cap_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
}

# On the top, once the engines' views tabled their input checks, hold repair
# under the incremental route stopped on a gcell edge in the strip beside
# u_ve1 whose usage had wrapped (GRT-0228, usage 65535). It did so as well
# with the trunk nets' rule taken off and with the trunk cells locked. Where
# a level sets repair_without_incremental_route, repair reads the global
# route's parasitics with no incremental route, and the whole design is
# routed again after legalization.
proc repair_then_route {label} {
  global setup_margin hold_margin slew_margin cap_margin
  estimate_parasitics -global_routing
  repair_all $setup_margin $hold_margin $slew_margin $cap_margin
  detailed_placement
  route_globally $label
}

proc repair_at_global_route {label} {
  global reports repair_without_incremental_route
  if {[info exists repair_without_incremental_route] && $repair_without_incremental_route} {
    repair_then_route $label
  } else {
    repair_and_route $reports/8_grt_congestion_$label.rpt
  }
}

lassign [route_globally first] usage overflow
estimate_parasitics -global_routing
report_corners 8_grt before

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

# Extracted routes load the long nets at the SRAMs more than this estimate:
# their inputs lost up to 40 ps of hold, a read-data pin broke its 0.064 pF
# limit and the diodes of the last antenna repair add load. Hold, slew and
# capacitance keep that in hand.
set setup_margin 0.05
set hold_margin  0.08
set slew_margin  20
set cap_margin   20

if {[sta::worst_slack -max] < $repair_limit} {
  puts [format "STAGE 8_grt repair left to the ECO stage, worst setup %.3f ns" [sta::worst_slack -max]]
} else {
  repair_at_global_route repair

  # The whole design is routed again for the overflow of the stage. Its new
  # routes can lose a few picoseconds, which a second pass takes back.
  lassign [route_globally final] usage overflow
  estimate_parasitics -global_routing
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0 || $electrical > 0
      || [reset_bypass_slack] < 0.0} {
    repair_at_global_route hold
  }
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Jumpers or diodes beside the gates, then the nets that they change are
# routed again. The detailed router's wires run longer than the global
# route's, so nets within 30% of the limit are repaired too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# A net that the router sent far round a crowded area can keep its violation
# here. The rounds after detailed routing repair it on the real wires, and
# that stage fails on any that remains.
set antenna_nets [check_antennas -report_file $reports/8_grt_antennas.txt]
puts "STAGE 8_grt antenna_nets_left $antenna_nets"
global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
check_constrained
check_macros $macro_orients
check_supplies 1
report_stage 8_grt
set handle [open $reports/8_grt.metrics a]
puts $handle [format "route_usage_pct %s" $usage]
puts $handle [format "route_overflow  %s" $overflow]
close $handle
report_corners 8_grt flow
report_corners 8_grt functional
report_corners 8_grt test

write_stage 8_grt.odb

report_stage_timing 8_grt
report_elapsed 8_grt $start
