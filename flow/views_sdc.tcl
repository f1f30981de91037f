# Both corners are loaded, as in the layout, so that the port budgets take
# the same reference register as the final report.
define_corners SS FF
foreach corner {SS FF} {
  if {![llength $::env(VIEWS_${corner}_LIBS)]} {
    error "views: no libraries for corner $corner"
  }
  foreach lib $::env(VIEWS_${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(VIEWS_${corner}_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 3 $::env(VIEWS_OUT)
