# ==============================================================================
# trunk_rule.tcl
# Clock trunk rule over the router's pin tapers, kept if DRC clean
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

# flow/trunk_rule.py rewrites the trunk wires on their rule. The router's
# DRC runs in the boxes round every rewritten path, on the database before
# and after, and the rewrite stands only if it adds no marker. Otherwise the
# ECO's database stays as it is and the clock trunk check reports the
# tapers.
set ecodb    $results/11_eco.odb
set widened  $results/11_eco_trunk.odb
set boxes    $reports/11_eco_trunk_boxes.txt
set before   $reports/11_eco_trunk_drc_before.txt
set after    $reports/11_eco_trunk_drc_after.txt
set flow_dir $::env(FLOW_DIR)

set summary [exec openroad -python -exit $flow_dir/trunk_rule.py $ecodb $widened $boxes |& grep -E {^(TRUNK|trunk_rule)}]
puts $summary
if {[regexp {drc_boxes 0$} $summary]} {
  file delete $widened
  puts "STAGE 11_eco     trunk_rule nothing to widen"
  return
}

set runs {}
foreach {database output} [list $ecodb $before $widened $after] {
  lappend runs "DB=$database OUTPUT=$output BOXES=$boxes openroad -no_init -exit $flow_dir/trunk_drc.tcl > $output.log 2>&1"
}
exec sh -c "[join $runs { & }] & wait"
foreach output [list $before $after] {
  if {![file exists $output]} {
    utl::error FLW 140 "The trunk DRC run for $output stopped (see $output.log)."
  }
}

proc markers {file} {
  set handle [open $file]
  set lines [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  return $lines
}
set before_markers [markers $before]
set after_markers  [markers $after]
set new {}
foreach marker $after_markers {
  if {[lsearch -exact $before_markers $marker] < 0} {
    lappend new $marker
  }
}

if {[llength $new] == 0} {
  file rename -force $widened $ecodb
  puts "STAGE 11_eco     trunk_rule kept drc_markers_before [llength $before_markers] after [llength $after_markers]"
} else {
  file delete $widened
  puts "STAGE 11_eco     trunk_rule dropped new_drc_markers [llength $new]"
  foreach marker $new {
    puts "STAGE 11_eco     trunk_rule new marker $marker"
  }
}
