# Placed timing at SS (setup) and FF (hold), ideal clocks, with the derates
# and uncertainty of the flow constraints.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_unrepaired_timing.rpt
report_tns -max -digits 1 >> $reports/3_unrepaired_timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0 -format json > $reports/3_unrepaired_paths.json

# SETUP REPAIR
# Sizing and buffering only, so that what stays late is the logic itself.
# Registers are not copied and the clock stays ideal until the tree is built.
repair_timing -setup -skip_last_gasp -copy_registers off
detailed_placement
estimate_parasitics -placement

# The idle spare flops have their clock pins tied low, so they are the only
# unclocked registers allowed.
check_setup -verbose > $reports/3_check_setup.rpt
set idle_spares 0
set gaps {}
foreach line [split [read -nonewline [open $reports/3_check_setup.rpt]] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+spare_\d+_flop/CLK$} $line]} {
    incr idle_spares
  } elseif {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
    set unclocked $count
  } else {
    lappend gaps $line
  }
}
if {[info exists unclocked] && $unclocked != $idle_spares} {
  lappend gaps "$unclocked unclocked register pins, $idle_spares of them idle spare flops"
}
if {[llength $gaps] > 0} {
  puts [join $gaps "\n"]
  error "placed_report: the constraints leave gaps (3_check_setup.rpt)"
}
utl::info FLW 916 "placed_report: $idle_spares idle spare flops unclocked"

set timing $reports/3_placed_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
  -fields {capacitance slew fanout net} -digits 1 >> $timing
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $timing
report_checks -path_delay max -corner SS -group_path_count 2000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/3_placed_endpoints.rpt
report_checks -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0 -format json > $reports/3_placed_paths.json

report_design_area
check_placement -verbose
write_def $::env(RESULTS_DIR)/3_place.def
