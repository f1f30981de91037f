# Setup and hold of the routed block in one mode at one corner, for
# scripts/flat_timing.py. The environment gives FLAT_ODB, FLAT_SPEF, FLAT_SDC,
# FLAT_MODE, FLAT_CORNER, FLAT_LIBS, FLAT_REFERENCE_PIN and FLAT_TABLE. One corner a session,
# because with several loaded the worst slack is that of all of them.

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_ODB)
set_cmd_units -time ps -capacitance fF

# PARASITICS
# The SPEF goes in ahead of the constraints, because the port budgets are
# taken from the clock arrival at the registers, which needs the routed wires.
read_spef $::env(FLAT_SPEF)

# Dangling outputs (tie cells and the unused carry of an adder) have no wire
# and so no parasitics. Only a driver with a load counts.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $text -> count listed]} {
  error "flat_timing: cannot read report_parasitic_annotation"
}
set drivers [regexp -all -inline {\S+} $listed]
if {[llength $drivers] != $count} {
  error "flat_timing: report_parasitic_annotation lists [llength $drivers] of $count drivers"
}
set loaded {}
foreach name $drivers {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "flat_timing: [llength $loaded] loaded drivers have no parasitics in $::env(FLAT_SPEF), [lindex $loaded 0] first"
}
puts "flat_timing: [llength $drivers] unannotated drivers, none with a load"

# CONSTRAINTS
# The port budgets count from the register that sign-off took in this mode
# and corner (FLAT_REFERENCE_PIN), since the pin nearest the mean differs
# between the timers.
set ::clock_tree_built 1
set ::budget_reference_pin $::env(FLAT_REFERENCE_PIN)
read_sdc $::env(FLAT_SDC)
if {$::sdc_mode ne $::env(FLAT_MODE)} {
  error "flat_timing: $::env(FLAT_SDC) sets mode $::sdc_mode, expected $::env(FLAT_MODE)"
}
set reference [lsearch -exact $::outside -reference_pin]
if {$reference < 0} {
  error "flat_timing: the port budgets count from the clock edge, not from the tree"
}
puts "flat_timing: port budgets from [get_full_name [lindex $::outside $reference+1]] as at sign-off"
set own [at_mean_arrival clk]
puts "flat_timing: the mean arrival here is nearest [get_full_name [lindex $own [lsearch -exact $own -reference_pin]+1]]"

# The arrival query of the port budgets reduces every net with the loads set
# so far, and a load set after it would be timed wrongly. Reading the SPEF
# again brings in the loads as the SDC left them.
read_spef $::env(FLAT_SPEF)

# CHECKS
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACKS
proc side_figures {side} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set violators 0
  foreach path $failing {
    if {[get_property $path slack] < 0} { incr violators }
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "flat_timing: no constrained $side path"
  }
  set path [lindex $ends 0]
  list [format %.3f $worst] [format %.3f $total] $violators \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set setup [side_figures max]
set hold [side_figures min]

# TABLE
set table [open $::env(FLAT_TABLE) w]
puts $table [join {mode corner setup_wns_ps setup_tns_ps setup_violators hold_wns_ps hold_tns_ps hold_violators
  setup_from setup_to hold_from hold_to} \t]
puts $table [join [list $::env(FLAT_MODE) $::env(FLAT_CORNER) {*}[lrange $setup 0 2] {*}[lrange $hold 0 2] \
  {*}[lrange $setup 3 4] {*}[lrange $hold 3 4]] \t]
close $table

# SRAM PATHS
# The SRAMs have a typical view only, derated by 10% at SS and FF, so their
# slacks are estimates. The worst path into the data pins bounds the setup
# and hold times that the macros could add, and the worst path out of rd_out
# their clock-to-output delay.
if {[info exists ::env(FLAT_SRAM_TABLE)]} {
  set srams [get_cells -filter "ref_name =~ fakeram*" *]
  if {[llength $srams] != 8} {
    error "flat_timing: [llength $srams] SRAMs, expected 8"
  }
  set inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $srams -filter "direction == output"]
  set table [open $::env(FLAT_SRAM_TABLE) w]
  puts $table [join {mode corner side direction slack_ps from to} \t]
  foreach side {max min} {
    foreach {direction option pins} [list into -to $inputs out_of -through $outputs] {
      set paths [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "flat_timing: no $side path $direction the SRAMs"
      }
      set path [lindex $paths 0]
      puts $table [join [list $::env(FLAT_MODE) $::env(FLAT_CORNER) $side $direction [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
  close $table
}
