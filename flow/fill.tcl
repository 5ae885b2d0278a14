# ==============================================================================
# fill.tcl
# Filler cells in the free sites, ahead of detailed routing
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl

set start [clock seconds]
load_corner_stage 8_grt.odb 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Placed before detailed routing, the router sees the fill's rails
filler_placement $kit_fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies 1
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $kit_fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}
puts "STAGE 9_fill     fill_cells $fillers utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]"

write_stage 9_fill.odb
report_elapsed 9_fill $start
