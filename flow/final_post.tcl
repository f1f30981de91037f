# EXTRACTION BY CORNER
# The stock extraction spreads a long wire's couplings along it, where
# sign-off's (OpenRCX) hangs those of a straight run at its far end, so hold
# on paths from long port wires read 2 to 3 ps apart. The routed DEF is
# extracted again in openroad as sign-off does it, one SPEF a corner.
foreach corner $::env(EXTRACTION_CORNERS) {
  file delete $::env(RESULTS_DIR)/6_final_$corner.spef
}
exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit flow/extraction.tcl \
  >& $::env(LOG_DIR)/6_extraction.log

# TIMING BY CORNER
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

set timing $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_clock_skew -digits 1 >> $timing
report_clock_skew -hold -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $timing
}

# IR DROP
# The cluster feeds every M9 supply pin. Each pin gets a source where an M8
# strap of its net crosses it, the same points as the sign-off sources, in
# place of the stock analysis's bumps at a 140 um pitch.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend straps [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  set volts [expr {$net_name eq "VDD" ? [lindex $::env(PWR_NETS_VOLTAGES) 1] : 0.0}]
  set sources $::env(REPORTS_DIR)/6_sources_$net_name.txt
  set file [open $sources w]
  set count 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      foreach y $straps {
        puts $file [format "%.3f, %.3f, 1.6, %s" $x $y $volts]
        incr count
      }
    }
  }
  close $file
  if {$count == 0} {
    error "final_post: no M9 pin of $net_name crosses an M8 strap"
  }
  analyze_power_grid -net $net_name -corner SS -vsrc $sources \
    -voltage_file $::env(REPORTS_DIR)/6_voltage_$net_name.csv
}
