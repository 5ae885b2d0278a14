# ==============================================================================
# global_place.tcl
# Port buffers, global placement, pins and scan chains
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 3_pdn.odb
set_routing
set_dont_use $kit_dont_use

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# A first pass without the pins gives the scan flops the locations that the
# chains are stitched by, and lets the pins follow the logic within the
# regions that the floorplan gave them
global_placement -skip_io -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers and pins
# ------------------------------------------------------------------------------

set held [lift_case_analysis]
buffer_ports
restore_case_analysis $held
place_pins -hor_layers $kit_pin_layer_horizontal -ver_layers $kit_pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

# The clock port's pin gets the clock trunk's width, twice the layer's, and
# the pin placer keeps the other pins 2 um away from it on its edge. At the
# parent the trunk's wire keeps its rule's spacing right up to the pin: with
# the pins two tracks apart, the neighbours' wires ran into the block's
# obstruction beside their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc clock_pin_box {block} {
  return [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
}
set clock_box [clock_pin_box $block]
set clock_layer [$clock_box getTechLayer]
set clock_width [expr {2.0 * [$clock_layer getWidth] / $dbu}]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
set clock_dx [expr {double([$clock_box getDX]) / $dbu}]
set clock_dy [expr {double([$clock_box getDY]) / $dbu}]
if {$clock_dx > $clock_dy} {
  set clock_size [list $clock_dx $clock_width]
} else {
  set clock_size [list $clock_width $clock_dy]
}
place_pin -pin_name clk -layer [$clock_layer getName] -location [list $clock_x $clock_y] -pin_size $clock_size

set clock_clearance 2.0
set die [$block getDieArea]
if {[$clock_box xMax] >= [$die xMax]} {
  set clock_edge right
} elseif {[$clock_box xMin] <= [$die xMin]} {
  set clock_edge left
} elseif {[$clock_box yMin] <= [$die yMin]} {
  set clock_edge bottom
} else {
  set clock_edge top
}
if {$clock_edge in {left right}} {
  set clock_along $clock_y
} else {
  set clock_along $clock_x
}
place_pins -hor_layers $kit_pin_layer_horizontal -ver_layers $kit_pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks \
  -exclude $clock_edge:[expr {$clock_along - $clock_clearance}]-[expr {$clock_along + $clock_clearance}]

set clock_box [clock_pin_box $block]
puts [format "CHECK clock_pin %s %s %.3f %.3f %.3f %.3f" [$clock_layer getName] $clock_edge \
  {*}[lmap value [list [$clock_box xMin] [$clock_box yMin] [$clock_box xMax] [$clock_box yMax]] {expr {double($value) / $dbu}}]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A failed check leaves its database for inspection
global_connect
estimate_parasitics -placement
if {[catch {
  check_constrained
  check_macros $macro_orients
  check_supplies 0
} message]} {
  write_db $results/4_gpl_failed.odb
  error $message
}
report_stage 4_gpl

write_stage 4_gpl.odb
