# Run from the project root. The environment gives RTL_LIST (a file of
# sources, one a line), SYNTH_DIR, SYNTH_PARAMS (NAME=VALUE of the top),
# SYNTH_THREADS and SYNTH_VIEW: flat builds the netlist for layout, units
# keeps every module so that cells and area can be counted by unit.

set top gelada_tmu
set out $env(SYNTH_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views, which are
# in ns and pF, come last.
set libs {}
foreach vt {LVT RVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
lappend libs $lib_dir/fakeram7_64x28.lib $lib_dir/fakeram_256x64.lib
read_liberty $libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x28.lef $platform/lef/fakeram_256x64.lef

# CELLS
# DFFHQx4 has no scan twin, and the scan swap after the floorplan turns every
# DFFHQN into the SDFH of the same drive. Scan flops, clock gates, latches and
# flops with asynchronous pins or a falling edge are kept out of the mapping;
# the clock gates that the RTL instantiates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
set sources {}
foreach line [split [read [open $env(RTL_LIST)]] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
set parameters {}
foreach word $env(SYNTH_PARAMS) { lappend parameters -parameter $word }
read_rtl -top $top {*}$parameters $sources

# REGISTERS
# Registers keep their names, their number and their polarity, so that the
# equivalence check and the sign-off structure check can pair them with the RTL.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$env(SYNTH_VIEW) eq "units"} {
  set_keep_hierarchy -all -across
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# RESULTS
if {$env(SYNTH_VIEW) eq "units"} {
  synthesize
  write_netlist $out/units.v
  report_cell_usage > $out/units_cell_usage.txt
} else {
  synthesize -stages $out/stages
  write_netlist $out/$top.v
  write_hints $out/hints
  write_register_record $out/registers.tsv
  report_results > $out/results.txt
  report_cell_usage > $out/cell_usage.txt
  report_estimate > $out/estimate.txt
  report_checks -path_count 20 > $out/paths.txt
}
