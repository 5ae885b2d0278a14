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
align_port_references
set_routing

# Repair sizes its new buffers on estimates of nets that are routed only
# afterwards. On one top build it put sg13g2_buf_1 wire buffers on a table
# SRAM's data nets and on an engine input net, which once routed drove 413 um
# (0.97 ns of slew at the SRAM, limit 0.60) and 344 fF (limit 300). The ECO
# leaves that cell out.
set_dont_use [concat $kit_dont_use sg13g2_buf_1]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Misses on the routed parasitics
# ------------------------------------------------------------------------------

# The global route's estimate is shorter than the routed wires, so a few
# slew, capacitance and hold limits break only once the routes are extracted
proc routed_figures {} {
  set figures [dict create \
    electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
    setup [sta::worst_slack -max] hold [sta::worst_slack -min] bypass [reset_bypass_slack]]
  puts [format "STAGE 11_eco     electrical %d setup_wns_ns %.3f hold_wns_ns %.3f reset_bypass_ns %.3f" \
    {*}[dict values $figures]]
  return $figures
}

report_corners 11_eco before
set routed [routed_figures]
dict with routed {
  set misses [expr {$electrical > 0 || $hold < 0.0 || $setup < 0.0 || $bypass < 0.0}]
}

# An ECO mends the last few misses, down to the repair limit of corners.tcl
if {$misses && $setup < $repair_limit} {
  puts [format "STAGE 11_eco     misses left open, worst setup %.3f ns below %.1f ns" \
    $setup $repair_limit]
  set misses 0
}

# The top's reset bypass misses its functional-period pass by about 1.5 ns in
# every build, and sign-off times it in shift mode, where it passes. When it
# is the only miss the ECO leaves it: each repair of it rerouted about a
# hundred nets and cost the redesigned top 0.20 to 0.66 ns of setup.
if {$misses && $electrical == 0 && $hold >= 0.0 && $setup >= 0.0 && $bypass < $repair_limit} {
  puts [format "STAGE 11_eco     misses left open, reset bypass %.3f ns below %.1f ns" \
    $bypass $repair_limit]
  set misses 0
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Sign-off holds each register on a port path within 500 ps of the mean clock
# arrival of all of them at every corner (with hardened blocks). A scan chain
# may end on a register of an early branch: on the redesigned top the last
# flop of a chain, which drives scan_out, came 0.604 ns ahead of the mean at
# slow. A register more than 0.4 ns ahead gets buffers on its clock pin until
# it lies within 0.25 ns of the mean; clock gates are not port registers and
# are left as they are. New nets are timed without wire, since each buffer
# stands at its register.
set port_skew_limit  0.4
set port_skew_target 0.25

proc port_register_clocks {} {
  set pins {}
  set cells {}
  foreach port [all_outputs] {
    lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
  }

  # Inputs count where they reach a register's data; clocks, resets, scan
  # enable and test mode do not make port paths
  foreach port [all_inputs] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] in {D SCD}} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }
  foreach cell [lsort -unique $cells] {
    if {[regexp {lgcp} [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$pin eq ""} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival clk]} {
      dict set pins $pin [sta::time_sta_ui [dict get $arrival clk slow]]
    }
  }
  return $pins
}

proc mean_arrival {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

proc early_port_registers {limit} {
  sta::worst_slack -max
  set arrivals [port_register_clocks]
  if {[dict size $arrivals] == 0} {
    return {}
  }
  set mean [mean_arrival $arrivals]
  set early {}
  dict for {pin arrival} $arrivals {
    if {$mean - $arrival > $limit} {
      lappend early $pin
    }
  }
  puts [format "STAGE 11_eco     port_registers %d mean_clock_ns %.3f early %d" \
    [dict size $arrivals] $mean [llength $early]]
  return $early
}

proc delay_port_registers {pins target} {
  set block [ord::get_db_block]
  foreach pin $pins {
    for {set buffers 0} {$buffers < 4} {incr buffers} {
      set arrivals [port_register_clocks]
      set mean [mean_arrival $arrivals]
      if {$mean - [dict get $arrivals $pin] <= $target} {
        break
      }
      set net  [get_full_name [get_nets -of_objects $pin]]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin -buffer_name port_clock \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "STAGE 11_eco     port_register [get_full_name $pin] clock_buffers $buffers"
  }
}

set early [early_port_registers $port_skew_limit]

# ------------------------------------------------------------------------------
# Clock pins far down a leaf net
# ------------------------------------------------------------------------------

# The tree builder can join a lone register to a leaf cluster far away. On
# the top of 189da52 spare_029_flop sat 570 um from its leaf buffer, on a net
# of 826 um, and its clock pin saw 212 ps of slew at slow and 153 ps at
# typical, where sign-off's limit is 150 ps. A register clock pin over
# 0.20 ns at slow (about 145 ps at typical, by that pin's ratio) gets a
# buffer halfway between it and its net's driver.
set clock_pin_slew_limit 0.20

proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"
        && [get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  puts [format "STAGE 11_eco     clock_pins_over_%.2f_ns %d" $limit [llength $pins]]
  return $pins
}

proc buffer_clock_pins {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      puts "STAGE 11_eco     clock_pin [get_full_name $pin] left, no cell drives its net"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    puts [format "STAGE 11_eco     clock_pin %s slew_ns %.3f repeater_at %.1f %.1f" \
      [get_full_name $pin] [get_property $pin slew_max] {*}$location]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -buffer_name clock_repeater -location $location
  }
}

set slow_clocks [slow_clock_pins $clock_pin_slew_limit]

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

if {$misses || [llength $early] > 0 || [llength $slow_clocks] > 0} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  if {$misses} {
    repair_all $setup_margin $hold_margin $slew_margin $cap_margin
  }
  if {[llength $early] > 0} {
    delay_port_registers $early $port_skew_target
  }
  if {[llength $slow_clocks] > 0} {
    buffer_clock_pins $slow_clocks
  }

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

  # Fill goes back before the detailed route, so that the router sees the
  # decap's Metal1 rails
  filler_placement $kit_fill_cells
  global_connect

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
  set rounds [route_in_detail 11_eco]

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
