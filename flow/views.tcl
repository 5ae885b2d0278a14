# ==============================================================================
# views.tcl
# Timing view of a routed level at one corner
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the parent.
set corner $::env(CORNER)

foreach lib [concat [corner_libraries $corner] [block_libraries $corner]] {
  read_liberty $lib
}
read_db $results/final.odb

# write_timing_model counts an input's driving cell into every arc from it,
# so the SDC's drivers are left out of this session
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC)

# The final stage's extraction, scaled for the corner as sign-off scales it
set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
if {![file exists $results/$spef]} {
  utl::error FLW 121 "Parasitics $results/$spef are missing."
}
read_spef $results/$spef

# ------------------------------------------------------------------------------
# Checks at the inputs
# ------------------------------------------------------------------------------

# write_timing_model gives each input's setup and hold as one number, taken
# at the transition that the input has in this session. The first cell
# behind a port is often a hold delay cell, whose delay grows by about
# 0.35 ns per ns of input transition, so a number taken at an ideal edge is
# optimistic for setup at the parent. The view is written once for each
# transition below and its checks become tables over the input's transition.
set view_transitions {0.0 0.1 0.2 0.4 0.8 1.6 3.2}

set name  ${design}_$corner
set sweep $results/view_sweep_$corner
file delete -force $sweep
file mkdir $sweep

# The parent derates the view's delay arcs itself
unset_timing_derate
set sweep_libs {}
foreach transition $view_transitions {
  set_input_transition $transition [all_inputs -no_clocks]
  set sweep_lib $sweep/$name.$transition.lib
  write_timing_model -library_name $name -cell_name $design $sweep_lib
  lappend sweep_libs $transition $sweep_lib
}

# write_timing_model leaves out the SDC's on-chip variation, which the parent
# cannot apply to a check. Each input's worst slacks from an ideal edge of
# each clock, with and without the variation, give what it adds to the
# checks against that clock: late data and early clock inside the level for
# setup, the reverse for hold.
#
# An input whose SDC delay has a reference pin on another clock keeps it
# (/opt/signoff/sdc.tcl refuses to replace it), and gets no rows for this
# clock.
set inputs [all_inputs -no_clocks]
set handle [open $sweep/variation.tsv w]
foreach clock [all_clocks] {
  set clock_port [get_name [lindex [get_property $clock sources] 0]]
  set timed {}
  foreach port $inputs {
    if {![catch {set_input_delay 0.0 -clock $clock $port}]} {
      lappend timed $port
    }
  }
  foreach transition $view_transitions {
    set_input_transition $transition $inputs
    foreach derating {derated plain} {
      if {$derating eq "derated"} {
        set_variation
      } else {
        unset_timing_derate
      }
      foreach port $timed {
        set slacks {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          lappend slacks [get_property $port $property]
        }
        puts $handle [join [list $transition $derating $clock_port [get_name $port] {*}$slacks] \t]
      }
    }
  }
}
close $handle

exec python3 $::env(FLOW_DIR)/view_tables.py $results/$name.lib.tmp $sweep/variation.tsv \
  {*}$sweep_libs >@ stdout 2>@ stderr
file rename -force $results/$name.lib.tmp $results/$name.lib
file delete -force $sweep

# Clock latency that the parent's tree is balanced to
puts [format "VIEW %s %s register_latency_ns %.3f" $design $corner [mean_clock_arrival clk]]
puts "VIEW $results/$name.lib"
