if {![llength $::env(VIEWS_LIBS)]} {
  error "views: no libraries for corner $::env(VIEWS_CORNER)"
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# PARASITICS
# The SPEF is read ahead of the constraints, because the port budgets take
# their reference register from the clock arrivals of the routed tree.
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/views.sdc

# MODEL
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name gelada_tmu_$corner -cell_name gelada_tmu $::env(VIEWS_LIBERTY)
