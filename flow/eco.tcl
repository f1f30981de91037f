# Timing repair on the routed database, run by 'make eco'. It reads
# 6_final.odb and its extracted parasitics, and writes 6_1_fill.odb, from
# which the flow's final report and GDS stages run again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup is repaired to a small margin, because the nets that the repair
# changes are timed on estimates until the final report extracts them. Hold
# keeps no margin here, because every end that met the flow's 10 ps would
# otherwise get a buffer, and ECO_HOLD_ARGS keeps the repair off the ends
# that already meet hold. Only new and resized cells move; the rest of the
# placement is held.
remove_fillers
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters $inst [$inst getMaster]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin 0 {*}$::env(ECO_HOLD_ARGS) -verbose

set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $inst]} continue
  if {[dict get $masters $inst] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
