# FULL ROUTE
# The repairs after the first route add some 2,600 cells, and the
# incremental update of their nets left single tracks over on a few edges,
# where the full route before them had none. All nets are routed again. The
# router writes its congestion report only where edges overflow.
set reports $::env(REPORTS_DIR)
file delete $reports/congestion_final.rpt
global_route -congestion_report_file $reports/congestion_final.rpt \
  -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_final_route.rpt
report_tns -max -digits 1 >> $reports/5_final_route.rpt
report_worst_slack -min -digits 1 >> $reports/5_final_route.rpt
