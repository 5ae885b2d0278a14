# ==============================================================================
# final.tcl
# Final views, GDS, extracted timing and layout picture
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl

set start [clock seconds]
load_corner_stage 11_eco.odb 1
set_routing

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it
write_stage final.odb
write_def $results/final.def.tmp
file rename -force $results/final.def.tmp $results/final.def
write_verilog $results/final.v.tmp
file rename -force $results/final.v.tmp $results/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The platform's layer table and map are read where they lie, and the LEFs
# are named in full (the table's own paths count from the DEF's folder). A
# hardened block's GDS lies beside its abstract.
set gds_files [list $kit_platform/gds/sg13g2_stdcell.gds $kit_sram/gds/$kit_sram_cell.gds]
set block_lefs [split [string trim $::env(BLOCK_LEFS)]]
set block_gds [lmap lef $block_lefs {file join [file dirname $lef] final.gds}]
exec klayout -zz -r $::env(FLOW_DIR)/stream.py \
  -rd def_path=$results/final.def -rd top=$design \
  -rd lefs=[join [list $kit_tech_lef $kit_cell_lef $kit_sram_lef {*}$block_lefs] " "] \
  -rd gds=[join $gds_files " "] -rd blocks=[join $block_gds " "] \
  -rd tech=$kit_platform/sg13g2.lyt -rd map=$kit_platform/sg13g2.map \
  -rd out=$results/final.gds.tmp >@ stdout 2>@ stderr
file rename -force $results/final.gds.tmp $results/final.gds

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract_corner_parasitics final
align_port_references

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage final
report_corners final flow
report_corners final functional
report_corners final test
report_stage_timing final

# Cells, macros and pins without the supply grid, which would hide them
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/final.png
report_elapsed final $start
