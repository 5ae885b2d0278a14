# ==============================================================================
# floorplan.tcl
# Top-level L, engines, SRAMs, keep-outs and pins
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

remove_buffers
source $::env(FLOW_DIR)/scan.tcl

# After scan, so that the TAP's unscanned flops get a tie cell each as well
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The L follows from the engine's outline. Three engines stand in the west
# leg above each other, the fourth east of the spine. Between u_ve2 and u_ve1
# lies the register channel, between u_ve1 and u_ve0 a plain channel, and a
# margin runs round the outside. The filter engine takes the northeast
# part, north of the hub and east of the strip.
set engines {}
set srams   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bp_view_engine"} {
    lappend engines $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
if {[llength $engines] != 4} {
  utl::error FLW 70 "The top holds [llength $engines] engines, not 4."
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width  [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]

set margin           20.0
set register_channel 120.0
set plain_channel    40.0

# The spine holds the accumulator beside its image-memory ports and the
# contribution ports of u_ve2 and u_ve3. Its 460 um give about 354,000 um2 of
# rows for the accumulator (216,000 um2 after scan, tree and repair), 61%
# full and so below the placement density at which the placer spills it
# into the hub's foot (Monetite-BP Specification, section 7.4).
set spine_width      460.0

# The strip is the only way from the hub to u_ve0's ports. Its foot carries
# u_ve0's 193 pins, the 34 view-stream pins of the notch's vertical edge and
# the clock trunk. At 3.33 vertical tracks per um after the global router's
# reserve, 110 um keep the foot at 62%.
set strip_width      110.0

# The hub lies between the register channel and the notch, whose lower edge
# is the die's middle. It holds the loader, the sequencer and the table SRAMs.
set die_width  [expr {2 * $margin + 2 * $engine_width + $spine_width}]
set die_height [expr {2 * $margin + 3 * $engine_height + $register_channel + $plain_channel}]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set die_width  [format %.2f [expr {$site_width * ceil($die_width / $site_width)}]]
set die_height [format %.2f [expr {$row_height * ceil($die_height / $row_height)}]]
set margin_x   [expr {10 * $site_width}]
set margin_y   $row_height

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Corners of the plan's areas
set spine_left    [expr {$margin + $engine_width}]
set spine_right   [expr {$spine_left + $spine_width}]
set notch_x       [format %.2f [expr {$site_width * round(($spine_left + $strip_width) / $site_width)}]]
set notch_y       [format %.2f [expr {$row_height * round($die_height / 2.0 / $row_height)}]]
set channel_low   [expr {$margin + $engine_height}]
set channel_high  [expr {$channel_low + $register_channel}]
set plain_low     [expr {$channel_high + $engine_height}]
set plain_high    [expr {$plain_low + $plain_channel}]
set hub_left      [expr {$spine_left + $margin}]
set hub_bottom    [expr {$channel_low + $margin}]

set handle [open $reports/outline.txt w]
foreach {name value} [list \
    engine_width_um  $engine_width \
    engine_height_um $engine_height \
    die_width_um     $die_width \
    die_height_um    $die_height \
    notch_x_um       $notch_x \
    notch_y_um       $notch_y \
    spine_x_um       "$spine_left $spine_right" \
    strip_x_um       "$spine_left $notch_x" \
    channel_y_um     "$channel_low $channel_high" \
    hub_um           "$hub_left $hub_bottom $die_width $notch_y"] {
  puts $handle [format "%-18s %s" $name $value]
  puts [format "OUTLINE %-18s %s" $name $value]
}
close $handle

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------------------

# Origins and orientations turn each engine's ports (east edge, southern
# third) toward the area that serves it: u_ve2 and u_ve3 toward the spine,
# u_ve1 toward the hub and u_ve0 toward the strip.
set engine_places [dict create \
  0 [list $margin [expr {$plain_high}] R0] \
  1 [list $margin [expr {$channel_high}] R0] \
  2 [list $margin $margin MX] \
  3 [list $spine_right $margin R180]]
foreach inst $engines {
  if {![regexp {^u_ve(\d)$} [$inst getName] -> index]} {
    utl::error FLW 71 "Engine [$inst getName] is not one of u_ve0 to u_ve3."
  }
  lassign [dict get $engine_places $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# Table SRAMs
# ------------------------------------------------------------------------------

# Along the notch's lower edge at the east end of the hub, pins facing south
# into the hub, 40 um apart. The loader keeps the inner corner.
set sram_channel 40.0
set x [expr {$die_width - $margin}]
foreach inst [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set width  [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {$site_width * floor(($x - $width) / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$notch_y - $height}]] -orientation R0 -exact
  set x [expr {$x - $sram_channel}]
}
check_macros $macro_orients

# ------------------------------------------------------------------------------
# Halos and keep-outs
# ------------------------------------------------------------------------------

cut_rows -halo_width_x [expr {10 * $site_width}] -halo_width_y [expr {2 * $row_height}]

# Rows are cut back out of each keep-out, so that it gets no cells and no
# rails, and a placement blockage covers it
proc keep_out {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}] left bottom right top
  create_blockage -region $box
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top
        || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set width  [$site getWidth]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set row_right [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $width
    }
    set east_x     [expr {$x + $width * (($right - $x + $width - 1) / $width)}]
    set east_sites [expr {($row_right - $east_x) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $width
    }
  }
}

# The filter engine's quarter takes no cell, wire or grid of the top. Rows
# stop one row short of it, because the grid drops a rail that would touch it.
set notch_box [list $notch_x $notch_y $die_width $die_height]
keep_out [list $notch_x [expr {$notch_y - $row_height}] $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch_box {expr {round($value * $dbu)}}]
  }
}

# The plain channel between u_ve1 and u_ve0 and the margins beside the
# engines carry wires only. The register channel's mouth on the west edge
# and the spine's foot on the south edge stay open for their pins.
keep_out [list 0 $plain_low $spine_left $plain_high]
keep_out [list 0 0 $margin $channel_low]
keep_out [list 0 $channel_high $margin $die_height]
keep_out [list 0 [expr {$plain_high + $engine_height}] $spine_left $die_height]
keep_out [list 0 0 $spine_left $margin]
keep_out [list $spine_right 0 $die_width $margin]
keep_out [list [expr {$die_width - $margin}] 0 $die_width $channel_low]

# The strip's tracks are left to u_ve0's buses. It takes cells in front of
# the engine's ports, and below them in a column along the engines for the
# clock trunk's buffers. Without the column the trunk's last buffer stood in
# the hub, 1.1 mm from u_ve0's clk pin (434 ps of slew at typical). Its rows
# are 44 um long less the engine's halo, above the 36 um that a row needs.
set trunk_column 44.0
set relay_margin 20.0
set ports_low    $die_height
set ports_high   0.0
foreach iterm [[$block findInst u_ve0] getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set ports_low  [expr {min($ports_low, [microns $y])}]
  set ports_high [expr {max($ports_high, [microns $y])}]
}
set relay_low  [expr {$row_height * floor(($ports_low - $relay_margin) / $row_height)}]
set relay_high [expr {$row_height * ceil(($ports_high + $relay_margin) / $row_height)}]
keep_out [list [expr {$spine_left + $trunk_column}] $notch_y $notch_x $relay_low]
keep_out [list $spine_left $relay_high $notch_x $die_height]

# A row shorter than the TopMetal1 strap pitch may miss a strap of either
# supply, and its rail would float
set shortest_row 36.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $shortest_row} {
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# After the keep-outs, rows are left only in the plan's four areas, so every
# cell of the top lands in one of them and no fence is needed. A fence for
# the register port was tried and stopped global placement (GPL-0307): the
# placer counts the keep-outs beside the channel into the fence's fixed area.
set areas [dict create \
  hub              [list $hub_left $hub_bottom $die_width $notch_y] \
  strip            [list $spine_left $notch_y $notch_x $die_height] \
  spine            [list $spine_left 0 $spine_right $hub_bottom] \
  register_channel [list 0 $channel_low $spine_left $channel_high]]
set handle [open $reports/areas.txt w]
puts $handle [format "%-18s %-34s %s" area "box (um)" "row area (um2)"]
dict for {name box} $areas {
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width  [expr {min([$row_box xMax], $right) - max([$row_box xMin], $left)}]
    set height [expr {min([$row_box yMax], $top) - max([$row_box yMin], $bottom)}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + double($width) * $height / $dbu / $dbu}]
    }
  }
  puts $handle [format "%-18s %-34s %.0f" $name $box $row_area]
  puts [format "OUTLINE area %-18s rows %.0f um2" $name $row_area]
}
close $handle

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# View stream on the notch's two inner edges, from the inner corner outward:
# the bits alternate between the vertical and the horizontal edge. The pins
# lie just outside the quarter, on tracks, six tracks apart.
set vertical_pitch   [expr {6 * 0.42}]
set horizontal_pitch [expr {6 * 0.48}]
set vertical_next    [expr {0.42 * ceil(($notch_y + 10.0) / 0.42)}]
set horizontal_next  [expr {0.48 * ceil(($notch_x + 10.0) / 0.48)}]
# Pins are 0.2 um wide on their track and 0.8 um deep, which meets the
# 0.144 um2 minimum area of Metal2 and Metal3 (0.4 um deep left 0.08 um2).
set pin_depth 0.8
set side 0
foreach port [lsort -dictionary [port_names vs_*]] {
  if {$side == 0} {
    place_pin -pin_name $port -layer $kit_pin_layer_horizontal \
      -location [list [expr {$notch_x - $pin_depth / 2.0}] $vertical_next] -pin_size [list $pin_depth 0.2]
    set vertical_next [expr {$vertical_next + $vertical_pitch}]
  } else {
    place_pin -pin_name $port -layer $kit_pin_layer_vertical \
      -location [list $horizontal_next [expr {$notch_y - $pin_depth / 2.0}]] -pin_size [list 0.2 $pin_depth]
    set horizontal_next [expr {$horizontal_next + $horizontal_pitch}]
  }
  set side [expr {1 - $side}]
}

# Image-memory streams, core clock and reset on the south edge at the spine
set_io_pin_constraint -region bottom:$spine_left-$spine_right \
  -pin_names [port_names {ps_* px_* clk rst_n}]

# Register port, fabric clock, TAP and test on the west edge, evenly over
# the register channel's mouth and about 25 um beside each engine. Left to
# the pin placer, they were packed at its smallest spacing, 107 of them
# beside u_ve1, where only the 20 um margin leads down to the channel.
# Spread over 300 um, the 40 beside each engine still overflowed that margin.
set mouth      [expr {($channel_low + $channel_high) / 2.0}]
set west_span  180.0
set west_ports [lsort -dictionary [port_names {ahb_* hclk hresetn irq tck trst_n tap_* test_mode scan_en scan_in* scan_out*}]]
set west_pitch [expr {0.42 * floor($west_span / [llength $west_ports] / 0.42)}]
set west_next  [expr {0.42 * round(($mouth - $west_pitch * ([llength $west_ports] - 1) / 2.0) / 0.42)}]
foreach port $west_ports {
  place_pin -pin_name $port -layer $kit_pin_layer_horizontal -location [list [expr {$pin_depth / 2.0}] $west_next] \
    -pin_size [list $pin_depth 0.2]
  set west_next [expr {$west_next + $west_pitch}]
}

place_pins -hor_layers $kit_pin_layer_horizontal -ver_layers $kit_pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

write_stage 2_floorplan.odb
