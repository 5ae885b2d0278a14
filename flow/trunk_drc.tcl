# ==============================================================================
# trunk_drc.tcl
# Router DRC markers in the boxes round the trunk rule's paths
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

# One marker a line: type, layer and box, so that two runs compare as text
read_db $::env(DB)
set handle [open $::env(BOXES)]
set boxes [split [string trim [read $handle]] "\n"]
close $handle

set markers {}
set index 0
foreach box $boxes {
  if {[llength $box] != 4} {
    continue
  }
  set file $::env(OUTPUT).$index
  drt::check_drc -box $box -output_file $file
  set handle [open $file]
  set type ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  file delete $file
  incr index
}

set markers [lsort -unique $markers]
set handle [open $::env(OUTPUT) w]
foreach marker $markers {
  puts $handle $marker
}
close $handle
puts "TRUNK drc_boxes $index drc_markers [llength $markers]"
