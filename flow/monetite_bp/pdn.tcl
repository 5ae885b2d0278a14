# ==============================================================================
# pdn.tcl
# Top-level power grid fed from five taps per rail
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 2_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top   [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set notch_x [expr {double([$box xMin]) / $dbu}]
    set notch_y [expr {double([$box yMin]) / $dbu}]
  }
}

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

set engines {}
set srams   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "bp_view_engine"} {
    lappend engines $inst
  } elseif {$master eq $kit_sram_cell} {
    lappend srams [box_um [$inst getBBox]]
  }
}

# ------------------------------------------------------------------------------
# Gaps between the engines' straps
# ------------------------------------------------------------------------------

# The engine's TopMetal1 straps are its supply pins and span its height. The
# top's risers run in the gaps between them, so that current reaches every
# strap without passing through an engine.
proc engine_gaps {inst} {
  global dbu
  lassign [box_um [$inst getBBox]] left bottom right top
  set mirrored [expr {[$inst getOrient] in {R180 MY MXR90 R90}}]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} { continue }
        set low  [expr {double([$shape xMin]) / $dbu}]
        set high [expr {double([$shape xMax]) / $dbu}]
        if {$mirrored} {
          lappend pins [list [expr {$right - $high}] [expr {$right - $low}]]
        } else {
          lappend pins [list [expr {$left + $low}] [expr {$left + $high}]]
        }
      }
    }
  }
  set pins [lsort -real -index 0 $pins]
  set gaps {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set low  [lindex $pins [expr {$i - 1}] 1]
    set high [lindex $pins $i 0]
    if {$high - $low > 40.0} {
      lappend gaps [list $low $high]
    }
  }
  return [list [lindex $pins 0 0] [lindex $pins end 1] $gaps]
}

# ------------------------------------------------------------------------------
# Risers
# ------------------------------------------------------------------------------

# Each riser is a TopMetal1 bar: net, left, bottom, right, top (um). Over an
# engine a pair sits in every fourth gap. Under each tap the two gaps nearest
# the engine's centre take one wide riser per net.
set riser_width     15.0

# TopMetal1 wider than 30 um needs slits (the kit's Slt.c.TM1), so no riser
# is wider
set riser_widest    30.0
set riser_spacing   5.0
set riser_clearance 4.0
set riser_step      4
set risers {}

proc add_riser {net left bottom right top} {
  global risers
  lappend risers [list $net $left $bottom $right $top]
}

proc add_pair {centre bottom top width} {
  global riser_spacing
  add_riser VDD [expr {$centre - $riser_spacing / 2.0 - $width}] $bottom \
    [expr {$centre - $riser_spacing / 2.0}] $top
  add_riser VSS [expr {$centre + $riser_spacing / 2.0}] $bottom \
    [expr {$centre + $riser_spacing / 2.0 + $width}] $top
}

# Engines that share a column of the west leg share their risers, which then
# cross the channels between them.
set columns [dict create]
foreach inst $engines {
  lassign [box_um [$inst getBBox]] left bottom right top
  set mirrored [expr {[$inst getOrient] in {R180 MY MXR90 R90}}]
  dict lappend columns "$left $right $mirrored" $inst
}

set south_taps {}
dict for {key members} $columns {
  lassign $key left right
  set bottom $die_top
  set top 0.0
  foreach inst $members {
    lassign [box_um [$inst getBBox]] - engine_bottom - engine_top
    set bottom [expr {min($bottom, $engine_bottom)}]
    set top    [expr {max($top, $engine_top)}]
  }

  # Margins and the hub above an engine are joined by the same risers
  if {$bottom < 25.0} { set bottom 0.0 }
  if {$die_top - $top < 25.0} { set top $die_top } elseif {$left > $notch_x - 1.0} { set top $notch_y }
  lassign [engine_gaps [lindex $members 0]] first_pin last_pin gaps

  set centre [expr {($left + $right) / 2.0}]
  set tap 0
  for {set i 1} {$i < [llength $gaps]} {incr i} {
    set middle [expr {([lindex $gaps $i 0] + [lindex $gaps $i 1]) / 2.0}]
    set best   [expr {([lindex $gaps $tap 0] + [lindex $gaps $tap 1]) / 2.0}]
    if {abs($middle - $centre) < abs($best - $centre)} { set tap $i }
  }
  if {$tap + 1 >= [llength $gaps]} { incr tap -1 }

  foreach net {VDD VSS} gap [lrange $gaps $tap [expr {$tap + 1}]] {
    lassign $gap low high
    set width [expr {min($high - $low - 2 * $riser_clearance, $riser_widest)}]
    set middle [expr {($low + $high) / 2.0}]
    add_riser $net [expr {$middle - $width / 2.0}] $bottom [expr {$middle + $width / 2.0}] $top
  }
  if {$bottom == 0.0} {
    lappend south_taps [lindex $risers end-1] [lindex $risers end]
  }

  for {set i 0} {$i < [llength $gaps]} {incr i} {
    set below [expr {$i < $tap && ($tap - $i) % $riser_step == 0}]
    set above [expr {$i > $tap + 1 && ($i - $tap - 1) % $riser_step == 0}]
    if {!$below && !$above} { continue }
    lassign [lindex $gaps $i] low high
    add_pair [expr {($low + $high) / 2.0}] $bottom $top $riser_width
  }

  # Edge margins beside the column
  if {$left < 25.0} {
    set margin_width [expr {($first_pin - 2 * $riser_clearance - $riser_spacing) / 2.0}]
    add_pair [expr {$first_pin / 2.0}] $bottom $top $margin_width
  }
  if {$die_right - $right < 25.0} {
    set margin_width [expr {($die_right - $last_pin - 2 * $riser_clearance - $riser_spacing) / 2.0}]
    add_pair [expr {($die_right + $last_pin) / 2.0}] $bottom $top $margin_width
  }
}

# The spine between the two engines of the south row carries the middle
# tap. Its risers run on through the hub to the notch.
set south_row {}
foreach inst $engines {
  lassign [box_um [$inst getBBox]] left bottom right top
  if {$bottom < 25.0} { lappend south_row [list $left $right] }
}
set south_row   [lsort -real -index 0 $south_row]
set spine_left  [lindex $south_row 0 1]
set spine_right [lindex $south_row 1 0]
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
set spine_tap_width $riser_widest
add_pair $spine_centre 0.0 $notch_y $spine_tap_width
lappend south_taps [lindex $risers end-1] [lindex $risers end]
add_pair [expr {$spine_centre - 120.0}] 0.0 $notch_y $riser_width
add_pair [expr {$spine_centre + 120.0}] 0.0 $notch_y $riser_width

# Risers stop short of the table SRAMs in the hub
set halo 5.0
set cut_risers {}
foreach riser $risers {
  set pieces [list $riser]
  foreach sram $srams {
    lassign $sram sram_left sram_bottom sram_right sram_top
    set next {}
    foreach piece $pieces {
      lassign $piece net left bottom right top
      if {$right <= $sram_left - $halo || $left >= $sram_right + $halo || $top <= $sram_bottom - $halo || $bottom >= $sram_top + $halo} {
        lappend next $piece
        continue
      }
      if {$sram_bottom - $halo > $bottom} { lappend next [list $net $left $bottom $right [expr {$sram_bottom - $halo}]] }
      if {$sram_top + $halo < $top} { lappend next [list $net $left [expr {$sram_top + $halo}] $right $top] }
    }
    set pieces $next
  }
  lappend cut_risers {*}$pieces
}
set risers $cut_risers

# ------------------------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------------------------

# Metal1 rails and TopMetal1 straps in the top's own areas, TopMetal2 straps
# over the whole L. The TopMetal1 pairs are centred on the strip beside the
# notch, and every row holds one of each supply. At a 30 um pitch the rails
# beside the clock buffers at the hub's foot carried 130% of the derated
# current limit at 1.25 times peak power, so the pairs stand 15 um apart. The TopMetal2 straps stay 5 um wide
# with 5 um between them, clear of the kit's rule for wide TopMetal2 lines.
# The first pair is centred 25 um up, which leaves the south margin to the
# taps.
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strip_left  [lindex [lsort -real [lmap inst $engines {lindex [box_um [$inst getBBox]] 2}]] 0]
set strip_left  [expr {$strip_left + 20.0}]

set strap_width   2.2
set strap_spacing 2.0
set strap_pitch   15.0
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set strip_centre  [expr {($strip_left + $notch_x) / 2.0}]
set strap_offset  [expr {fmod($strip_centre - $pair_width / 2.0 - $core_left, $strap_pitch)}]

set bar_width     5.0
set bar_spacing   5.0
set bar_pitch     40.0
set bar_offset    [expr {25.0 - $core_bottom}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing $bar_spacing \
  -pitch $bar_pitch -offset $bar_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Engine grid
# ------------------------------------------------------------------------------

# The engines' TopMetal1 straps are their supply pins: vias alone join them to
# the TopMetal2 straps that cross them
define_pdn_grid -name engine -macro -cells bp_view_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $kit_sram_cell -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# The engines' abstract blocks TopMetal1 only at their own straps, so the
# top's cell straps would run on across them. Blockages over the engines,
# the edge margins and the risers stop the cell straps while the grid is
# built, and are removed after, so that the tracks between the engines'
# straps stay free for signals.
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set blockages {}
foreach inst $engines {
  lassign [box_um [$inst getBBox]] left bottom right top
  if {$left < 25.0} { set left 0.0 }
  if {$bottom < 25.0} { set bottom 0.0 }
  if {$die_right - $right < 25.0} { set right $die_right }
  if {$die_top - $top < 25.0} { set top $die_top }
  lappend blockages [odb::dbObstruction_create $block $tm1 \
    [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]]
}
foreach riser $risers {
  lassign $riser net left bottom right top
  lappend blockages [odb::dbObstruction_create $block $tm1 \
    [to_dbu [expr {$left - $riser_clearance}]] [to_dbu $bottom] \
    [to_dbu [expr {$right + $riser_clearance}]] [to_dbu $top]]
}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# ------------------------------------------------------------------------------
# Risers and taps
# ------------------------------------------------------------------------------

# TopVia2 arrays at every crossing of a riser or tap with a TopMetal2 line of
# its own net, as many cuts as the crossing holds
set cut_layer   [$tech findLayer TopVia2]
set cut_size    0.9
set cut_spacing 1.06
set enclosure   0.5
set via_rule    ""
foreach rule [$tech getViaGenerateRules] {
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    if {[[$rule getViaLayerRule $i] getLayer] eq $cut_layer} { set via_rule $rule }
  }
}

proc cut_count {length} {
  global cut_size cut_spacing enclosure
  return [expr {int(floor(($length - 2 * $enclosure + $cut_spacing) / ($cut_size + $cut_spacing)))}]
}

proc top_via {columns rows} {
  global block tm1 tm2 cut_layer cut_size cut_spacing enclosure via_rule
  set name "top_via2_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $tm1
  $params setCutLayer $cut_layer
  $params setTopLayer $tm2
  $params setXCutSize [to_dbu $cut_size]
  $params setYCutSize [to_dbu $cut_size]
  $params setXCutSpacing [to_dbu $cut_spacing]
  $params setYCutSpacing [to_dbu $cut_spacing]
  foreach side {XBottom YBottom XTop YTop} { $params set${side}Enclosure [to_dbu $enclosure] }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  if {$via_rule ne ""} { $via setViaGenerateRule $via_rule }
  $via setViaParams $params
  return $via
}

proc join_layers {wire left bottom right top} {
  set columns [cut_count [expr {$right - $left}]]
  set rows    [cut_count [expr {$top - $bottom}]]
  if {$columns < 1 || $rows < 1} { return }
  odb::dbSBox_create $wire [top_via $columns $rows] \
    [to_dbu [expr {($left + $right) / 2.0}]] [to_dbu [expr {($bottom + $top) / 2.0}]] STRIPE
}

# Taps. The south pads sit on the tap risers' feet, below the first
# TopMetal2 line. Each west pair widens a VDD line and a VSS line near the
# engine's mid-height to 25 um, keeping 5 um to the lines beside them.
set lines {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $tm2} {
        lappend lines [list $net_name {*}[box_um $shape]]
      }
    }
  }
}

set tap_spacing 5.0
set taps {}
foreach foot $south_taps {
  lassign $foot net left - right
  set top $die_top
  foreach line $lines {
    lassign $line - line_left line_bottom line_right
    if {$line_left < $right && $line_right > $left} { set top [expr {min($top, $line_bottom - $tap_spacing)}] }
  }
  lappend taps [list $net $left 0.0 $right $top]
}

# A west pad widens one line of its net at the die's edge, as far as 5 um
# short of the other net's lines and pads
proc west_pad {net target depth height avoid} {
  global lines tap_spacing
  set best {}
  foreach line $lines {
    lassign $line line_net line_left line_bottom line_right line_top
    if {$line_net ne $net || $line_left > 1.0} { continue }
    set low 0.0
    set high 1e9
    foreach other [concat $lines $avoid] {
      lassign $other other_net other_left other_bottom other_right other_top
      if {$other_net eq $net || $other_left > $depth + $tap_spacing} { continue }
      if {$other_top <= $line_bottom} { set low [expr {max($low, $other_top + $tap_spacing)}] }
      if {$other_bottom >= $line_top} { set high [expr {min($high, $other_bottom - $tap_spacing)}] }
    }
    if {$high - $low < $height} { continue }
    set bottom [expr {max($low, $line_top - $height)}]
    set pad [list $net 0.0 $bottom $depth [expr {$bottom + $height}]]
    if {$best eq "" || abs($bottom + $height / 2.0 - $target) < abs([lindex $best 2] + $height / 2.0 - $target)} {
      set best $pad
    }
  }
  return $best
}

set west_depth [expr {[lindex [engine_gaps [lindex $engines 0]] 0] - $riser_clearance}]
set west_height 25.0
foreach inst $engines {
  lassign [box_um [$inst getBBox]] left bottom right top
  if {$left > 25.0 || $bottom < 25.0} { continue }
  set middle [expr {($bottom + $top) / 2.0}]
  set power [west_pad VDD [expr {$middle - 25.0}] $west_depth $west_height {}]
  set ground [west_pad VSS [expr {$middle + 25.0}] $west_depth $west_height [list $power]]
  lappend taps $power $ground
}

foreach net_name {VDD VSS} {
  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set own_lines {}
  foreach line $lines {
    if {[lindex $line 0] eq $net_name} { lappend own_lines [lrange $line 1 end] }
  }
  # A west pad widens a line, so the line's part under the pad is joined
  # through the pad's array alone: two arrays there would overlap.
  set pads {}
  foreach tap $taps {
    lassign $tap tap_net left bottom right top
    if {$tap_net ne $net_name} { continue }
    odb::dbSBox_create $wire $tm2 [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top] STRIPE
    lappend pads [list $left $bottom $right $top]
  }
  foreach riser $risers {
    lassign $riser riser_net left bottom right top
    if {$riser_net ne $net_name} { continue }
    odb::dbSBox_create $wire $tm1 [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top] STRIPE
    foreach line [concat $pads $own_lines] {
      lassign $line line_left line_bottom line_right line_top
      set cross_left   [expr {max($left, $line_left)}]
      set cross_right  [expr {min($right, $line_right)}]
      set cross_bottom [expr {max($bottom, $line_bottom)}]
      set cross_top    [expr {min($top, $line_top)}]
      if {$cross_left >= $cross_right || $cross_bottom >= $cross_top} { continue }
      set under_pad 0
      if {[lsearch -exact $pads $line] < 0} {
        foreach pad $pads {
          lassign $pad pad_left pad_bottom pad_right pad_top
          if {$cross_left < $pad_right && $cross_right > $pad_left && $cross_bottom < $pad_top && $cross_top > $pad_bottom} {
            set under_pad 1
          }
        }
      }
      if {!$under_pad} {
        join_layers $wire $cross_left $cross_bottom $cross_right $cross_top
      }
    }
  }

  # The taps are the level's only supply pins. Any pin that pdngen left on
  # a line at the die's edge is removed, since it would feed the grid away
  # from the taps.
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} { set port [odb::dbBTerm_create $net $net_name] }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  $port setSpecial
  foreach tap $taps {
    lassign $tap tap_net left bottom right top
    if {$tap_net ne $net_name} { continue }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $tm2 [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
    $pin setPlacementStatus FIRM
  }
}

# Tap list and the sign-off feed points, one at the centre of each tap
set report [open $reports/supply_taps.rpt w]
foreach net_name {VDD VSS} {
  set points {}
  foreach tap $taps {
    lassign $tap tap_net left bottom right top
    if {$tap_net ne $net_name} { continue }
    puts [format "TAP %s %.2f %.2f %.2f %.2f" {*}$tap]
    puts $report [format "%-4s %9.2f %9.2f %9.2f %9.2f" {*}$tap]
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  }
  puts $report "sources.$net_name = \[[join $points {, }]\]"
}
close $report

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies 0

write_stage 3_pdn.odb
