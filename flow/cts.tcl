# ==============================================================================
# cts.tcl
# Clock tree, early SRAM clock and tree reports
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl

set start [clock seconds]
load_corner_stage 5_place.odb 0
set_routing
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Where a level sets clock_gates_to_loads, each clock gate moves to the centre
# of the registers that it clocks before the tree is built, because
# sg13g2_slgcp_1 drives the wire to its subtree weakly. On the first top the
# placer left gates up to 260 um from their registers (245 ps of slew at
# typical on the gate's output).
if {[info exists clock_gates_to_loads] && $clock_gates_to_loads} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    if {$loads > 0} {
      $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
      incr moved
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "STAGE 6_cts clock_gates_moved $moved"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters take 8
# sinks at most. Buffers every 100 um keep the root's long runs within it.
# The tree builder's own rules of double spacing on its upper nets are left
# out: in the top's hub the global router dropped them again to clear its
# overflow. The trunks get their rule below.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Where a level sets clock_roots_at_drivers, each clock port gets a buffer
# beside it and the first buffer below each clock gate moves beside the gate.
# The tree builder leaves its first buffers at the middle of their trees, so
# the port's outside driver or the weak gate drove the long wire to them (625
# ps of slew at typical on the first buffer of tck, 238 ps on a gate's
# output 250 um from its buffer).
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

proc move_beside {inst x y} {
  $inst setLocation {*}[inside_core $x $y]
}

if {[info exists clock_roots_at_drivers] && $clock_roots_at_drivers} {
  set moved 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set box [$bterm getBBox]
      lassign [inside_core [$box xCenter] [$box yCenter]] x y
      insert_buffer -buffer_cell $clock_root_buffer -net [[$bterm getNet] getName] \
        -buffer_name clock_port -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
      lassign [$inst getLocation] x y
      move_beside [lindex $loads 0] $x $y
      incr moved
    }
  }
  puts "STAGE 6_cts gate_buffers_moved $moved"
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# Loads of a net that take no part in the clock's distribution end the walk:
# registers, SRAMs and clock-gate enables
proc clock_tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
      continue
    }
    if {[regexp {lgcp_} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  return $children
}

proc clock_tree_nets {{clock_names clk}} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach clock [get_clocks $clock_names] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    lappend queue {*}[clock_tree_children $net]
  }
  return $nets
}

# The timing pin of a database pin
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The net that drives a pin, and the one that drives that net's driver
proc upstream_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# Where a tree's sinks lie closer together than the buffer distance, the tree
# builder places no buffer on its inner levels, and the root drives the leaf
# buffers directly: on one top build the root of tck's tree drove 16. Such a
# net's loads are split into groups of at most 8 by place, each behind a new
# buffer of the driver's cell at the group's centre, so that every load gains
# the same stage.
proc split_clock_fanout {net} {
  global dbu
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    return 0
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  set box [$net getTermBBox]
  set by [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [[$iterm getInst] getLocation] $by] $iterm
  }]]
  set cell [[$driver getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend pins [pin_of $iterm]
    }
    lassign [inside_core [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] x y
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -buffer_name clock_split \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $groups
}

set clock_names [lmap clock [all_clocks] {get_name $clock}]
set split 0
foreach net [clock_tree_nets $clock_names] {
  incr split [split_clock_fanout $net]
}
puts "STAGE 6_cts clock_split_buffers $split"

set widest 0
foreach net [clock_tree_nets $clock_names] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
  if {$loads > 8} {
    utl::warn FLW 80 "Clock net [$net getName] drives $loads pins."
  }
}
set tree_nets [clock_tree_nets]
puts "STAGE 6_cts tree_nets [llength $tree_nets] widest_fanout $widest"
if {$widest > 8} {
  utl::error FLW 81 "The clock tree breaks the fanout limit of 8."
}

# ------------------------------------------------------------------------------
# Early SRAM clock
# ------------------------------------------------------------------------------

# The SRAMs are clocked about 0.5 ns ahead of the logic registers at the slow
# corner. Their read (up to 5.3 ns from the clock) and their input hold (up
# to 0.91 ns) both gain, and their input setup has over 5 ns to spare. The
# tree builder balances the SRAMs with the registers, so a chain of buffers
# goes in after it, ahead of every branch that leads to registers alone.
set sram_lead_target    0.50
set sram_lead_tolerance 0.05

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_sram_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $tree_nets $net] >= 0} {
      lappend sram_pins $iterm
    }
  }
}
if {[llength $sram_pins] == 0} {
  utl::error FLW 82 "No SRAM clock pin is on the clock tree."
}

# Nets on the way from the root to an SRAM
set sram_nets {}
foreach iterm $sram_pins {
  set net [$iterm getNet]
  while {$net ne "" && [lsearch -exact $sram_nets $net] < 0} {
    lappend sram_nets $net
    set net [upstream_net $net]
  }
}

# Each branch off that way which reaches registers or blocks alone gets the
# chain
set branches {}
foreach net $sram_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq $kit_sram_cell} {
      continue
    }
    set leads_to_sram 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [lsearch -exact $sram_nets [$output getNet]] >= 0} {
        set leads_to_sram 1
      }
    }
    if {!$leads_to_sram} {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads] > 0} {
    lappend branches [list [$net getName] $loads]
  }
}
puts "STAGE 6_cts sram_clock_pins [llength $sram_pins] sram_path_nets [llength $sram_nets] register_branches [llength $branches]"
foreach branch $branches {
  puts "STAGE 6_cts branch [lindex $branch 0] loads [llength [lindex $branch 1]]"
}

# Lead of the SRAMs over the registers' mean arrival, in ns at one corner
proc sram_lead {sram_pins corner} {
  set register_mean [mean_clock_arrival clk $corner]
  set total 0.0
  foreach iterm $sram_pins {
    set vertex [lindex [[pin_of $iterm] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    set total [expr {$total + [sta::time_sta_ui $arrival]}]
  }
  return [expr {$register_mean - $total / [llength $sram_pins]}]
}

set lead [sram_lead $sram_pins slow]
puts [format "STAGE 6_cts sram_lead_ns slow %.3f fast %.3f before the chain" $lead [sram_lead $sram_pins fast]]

# One buffer at a time at the head of each chain, until the lead is reached.
# A chain's head is the set of pins that its newest buffer drives.
set chain_buffer sg13g2_buf_4
set heads {}
foreach branch $branches {
  set head {}
  foreach name [lindex $branch 1] {
    lappend head [sta::sta_to_db_pin [get_pins $name]]
  }
  lappend heads $head
}
set stages 0
while {$lead < $sram_lead_target - $sram_lead_tolerance} {
  if {$stages >= 12} {
    utl::error FLW 83 "Twelve chain buffers did not give the SRAMs their lead."
  }
  set new_heads {}
  foreach branch $branches head $heads {
    # The tree builder leaves its buffers unlegalized, a few of them off the
    # core, so the chain buffer's place is kept inside it
    lassign [inside_core {*}[[[lindex $head 0] getInst] getLocation]] x y
    set load_pins {}
    foreach iterm $head {
      lappend load_pins [pin_of $iterm]
    }
    insert_buffer -buffer_cell $chain_buffer -net [lindex $branch 0] -load_pins $load_pins \
      -buffer_name sram_lead -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [[[lindex $head 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend new_heads [list [[$iterm getInst] findITerm A]]
      }
    }
  }
  if {[llength $new_heads] != [llength $branches]} {
    utl::error FLW 84 "A chain buffer was not found after its insertion."
  }
  set heads $new_heads
  incr stages
  estimate_parasitics -placement
  set lead [sram_lead $sram_pins slow]
  puts [format "STAGE 6_cts chain %d sram_lead_ns slow %.3f" $stages $lead]
}

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

# Where a level sets clock_roots_at_drivers, each hardened block's clk pin
# gets a buffer of its own in front of it, so that the long trunk ends on a
# buffer and not on the block. On the first redesigned top the trunk's last
# buffer stood 1.3 mm of wire from u_ve0's clk pin (519 ps at typical).
if {[info exists clock_roots_at_drivers] && $clock_roots_at_drivers} {
  foreach name $trunk_blocks {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set box [[$block findInst $name] getBBox]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 10 * $dbu : [$box xMax] + 10 * $dbu}]
    insert_buffer -buffer_cell $clock_root_buffer -net [[$iterm getNet] getName] \
      -load_pins [get_pins $name/clk] -buffer_name block_clock \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  estimate_parasitics -placement
}

# The clock port's net, and every net from it to each hardened block's clock
# pin, take a rule of double width and double spacing on every layer
set trunk_nets [list [[$block findBTerm clk] getNet]]
foreach name $trunk_blocks {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm clk] eq "NULL"} {
    utl::error FLW 85 "Trunk block $name or its clk pin is missing."
  }
  set net [[$inst findITerm clk] getNet]
  while {$net ne "" && [lsearch -exact $trunk_nets $net] < 0} {
    lappend trunk_nets $net
    set net [upstream_net $net]
  }
  if {$net eq ""} {
    utl::error FLW 86 "The trunk to $name does not reach the clock port."
  }
}
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "STAGE 6_cts trunk_nets [llength $trunk_nets] [lmap net $trunk_nets {$net getName}]"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set lead_slow [sram_lead $sram_pins slow]
set lead_fast [sram_lead $sram_pins fast]
puts [format "STAGE 6_cts chain_buffers %d sram_lead_ns_slow %.3f sram_lead_ns_fast %.3f" \
  [expr {$stages * [llength $branches]}] $lead_slow $lead_fast]
foreach corner {slow fast} {
  puts [format "STAGE 6_cts register_latency_ns_%s %.3f" $corner [mean_clock_arrival clk $corner]]
}

# A block's registers are clocked at its pin's arrival plus the insertion that
# its timing view gives, which should lie near the level's own registers
foreach name $trunk_blocks {
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk]
  foreach corner {slow fast} {
    puts [format "STAGE 6_cts block %s clk_pin_arrival_ns_%s %.3f" $name $corner \
      [sta::time_sta_ui [dict get $arrival $corner]]]
  }
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_macros $macro_orients
check_supplies 1
report_stage 6_cts
set handle [open $reports/6_cts.metrics a]
puts $handle [format "sram_lead_slow_ns %.3f" $lead_slow]
puts $handle [format "sram_lead_fast_ns %.3f" $lead_fast]
puts $handle [format "widest_fanout   %d" $widest]
close $handle

write_stage 6_cts.odb

report_clock_skew -digits 3 > $reports/6_cts_clock.txt
report_clock_latency -digits 3 >> $reports/6_cts_clock.txt
report_elapsed 6_cts $start
