# Cost of one timer search from an input port, on sign-off's routed database
# and SS extraction, in one mode, with one thread: the search that a port
# census makes once for each input. The environment gives COST_ODB,
# COST_SPEF, COST_SDC, COST_LIBS and COST_TABLE.
#
# Each search is timed twice: with clock reconvergence pessimism removal
# (CRPR) on, as the timer's default and sign-off have it, and with it off,
# which here serves only to measure what the CRPR tags cost. The table also
# gives the timer's counts of clock infos, tags and stored paths, which set
# the time of a search that must visit every stored path.

foreach lib $::env(COST_LIBS) {
  read_liberty $lib
}
read_db $::env(COST_ODB)
set spef $::env(COST_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(COST_SDC)

set table [open $::env(COST_TABLE) w]
puts $table "crpr\titem\tvalue"

proc seconds {script} {
  set start [clock milliseconds]
  uplevel 1 $script
  return [format %.2f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# One input of each kind and one output. A port that is missing stops the
# session, so the table never holds a search of nothing.
set inputs {{req0_u[3]} req2_hdr {req2_tag[5]} {fill_rsp_data[197]} {fill_rsp_valid} {ret1_ready} {pt_in[5]} {rst_n}}
set output {ret0_valid}
foreach port [concat $inputs [list $output]] {
  if {[llength [get_ports -quiet $port]] != 1} { error "search_cost: no port $port" }
}

puts $table "-\tregisters\t[llength [all_registers]]"
puts $table "-\tinput ports\t[llength [all_inputs]]"
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  puts $table "$crpr\tfull update s\t[seconds { sta::arrivals_invalid; report_worst_slack -max > /dev/null; report_worst_slack -min > /dev/null }]"
  puts $table "$crpr\tclock infos\t[sta::clk_info_count]"
  puts $table "$crpr\ttags\t[sta::tag_count]"
  puts $table "$crpr\ttag groups\t[sta::tag_group_count]"
  puts $table "$crpr\tstored paths\t[sta::path_count]"
  foreach port $inputs {
    puts $table "$crpr\tsearch from $port s\t[seconds { report_checks -from [get_ports $port] > /dev/null }]"
  }
  puts $table "$crpr\tsearch to $output s\t[seconds { report_checks -to [get_ports $output] > /dev/null }]"
  flush $table
}
set ::sta_crpr_enabled 1
close $table
puts "search_cost: done"
