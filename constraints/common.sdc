# The mode (func, shift or flow) is set by the file that sources this one.
# Times are in ps and loads in fF, as in the ASAP7 cell libraries.

# CLOCK
set clock_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODES
if {$::sdc_mode eq "func"} {
  # In functional mode scan shift is off and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::sdc_mode eq "shift"} {
  # In scan shift every flop takes its scan input and every clock gate is held open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# A timing model counts the clock port's driving cell into every arc, so the
# SDC of the timing models sets ::timing_model and leaves the drivers out.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Two timers can pick different registers as nearest the mean arrival, and
# such registers can lie some picoseconds apart in early arrival. A
# cross-check of sign-off's timing names sign-off's pin in
# ::budget_reference_pin to count from the same register.
if {[info exists ::budget_reference_pin]} {
  set reference [get_pins -quiet $::budget_reference_pin]
  if {[llength $reference] != 1} { error "no single pin $::budget_reference_pin" }
  set outside [list -clock clk -reference_pin $reference]
} else {
  set outside [at_mean_arrival clk]
}

proc set_port_budget {patterns budget} {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} { error "set_port_budget: no port matches $pattern" }
  }
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$::outside -max $budget $inputs
    set_input_delay {*}$::outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$::outside -max $budget $outputs
    set_output_delay {*}$::outside -min 0 $outputs
  }
}

if {$::sdc_mode eq "shift"} {
  set_port_budget {req* ret* fill_* pt_* rst_n scan_en test_mode scan_in* scan_out*} [expr {0.3 * $clock_period}]
} else {
  # Request and return ports of the four cores
  set_port_budget {req* ret*} 500
  # Fill request and response of the adjacent cluster L1
  set_port_budget {fill_*} 400
  # Pass-through of the far neighbour
  set_port_budget {pt_*} 550
  # Reset and test ports
  set_port_budget {rst_n scan_en test_mode scan_in* scan_out*} 500
}
