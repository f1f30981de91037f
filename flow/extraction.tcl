# DESIGN
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, and the extraction then
# joins the layers without any. Each cut takes the platform's value from
# setRC.tcl, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# PARASITICS
# The rules hold a single model, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(EXTRACTION_CORNERS) {
  write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
