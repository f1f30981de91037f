set block [ord::get_db_block]

# CLOCK ENTRY
# The tree builder puts its root in the middle of the registers, some 80 um
# from the clock pin, and left the port's driving cell (BUFx4 in the SDC) to
# drive that wire: 99 ps of slew at SS on the first routed run. A buffer at
# the pin drives it now. Placed before the tree, it was taken as a sink.
# The port keeps a net named clk, which the netlist writer would otherwise
# rename, leaving the netlist and the SPEF with different clock nets.
set port [$block findBTerm clk]
set root_net [$port getNet]
$root_net rename clk_entry
set pin_net [odb::dbNet_create $block clk]
$pin_net setSigType CLOCK
$port connect $pin_net
set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clkbuf_entry]
set pin_box [$port getBBox]
$entry setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
$entry setPlacementStatus PLACED
[$entry findITerm A] connect $pin_net
[$entry findITerm Y] connect $root_net
estimate_parasitics -placement

# TREE NETS
# Every net of the free tree (no clock gate on the way from the root, and
# an even count of inverters), with the late arrival at its driver and the
# place of the driver. An SRAM hung behind a gate would be clocked only when
# the gate's enable is on.
set tree_nets {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net parity
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next_parity $parity
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set next_parity [expr {!$parity}]
    } else {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend pending [list $output $next_parity]
    if {!$next_parity} {
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend tree_nets [list [$output getName] $arrival {*}[$inst getLocation]]
    }
  }
}
if {![llength $tree_nets]} {
  error "cts_post: the free clock tree has no buffers"
}
set tree_arrivals {}
foreach tree_net $tree_nets {
  dict set tree_arrivals [lindex $tree_net 0] [lindex $tree_net 1]
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own, since its 25 fF clock pin would slow a
# shared leaf. The buffer is fed from a tree net near the SRAM from which the
# SRAM clock arrives just before the earliest register that drives its
# inputs: earlier would take the time from the paths into the SRAM. A net
# scores its lead over that register plus 0.5 ps for each um of distance. The
# first pass guesses the delay of the buffer and its wires, and later passes
# move the SRAMs that still arrive late with the delay that they show.
proc sram_tap {tree_nets x y target delay} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set best_score Inf
  foreach tree_net $tree_nets {
    lassign $tree_net net_name arrival net_x net_y
    set lead [expr {$target - $arrival - $delay}]
    if {$lead < 5.0} continue
    set score [expr {$lead + 0.5 * (abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$score < $best_score} {
      set best $tree_net
      set best_score $score
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set sram_buffers {}
dict for {name old_net} $::sram_clock_nets {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set target Inf
  set inputs [get_pins -filter "direction == input" $name/*]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} continue
    set arrival [get_property $start arrival_max_rise]
    if {$arrival > -1e9 && $arrival < $target} { set target $arrival }
  }
  if {$target == Inf} {
    error "cts_post: no register drives the inputs of $name"
  }

  # The tap lies up to 80 um away. One buffer there drives the long wire,
  # and one at the SRAM drives its pin: a single buffer at either end left
  # the wire with the 25 fF pin or the tree net with the wire, at 70 to
  # 74 ps of slew at SS.
  set buffer_name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set wire_net [odb::dbNet_create $block "${buffer_name}_wire"]
  $wire_net setSigType CLOCK
  [$buffer findITerm Y] connect $wire_net
  set local [odb::dbInst_create $block $buffer_master "${buffer_name}_pin"]
  $local setLocation $pin_x $pin_y
  $local setPlacementStatus PLACED
  [$local findITerm A] connect $wire_net
  set sram_net [odb::dbNet_create $block "${buffer_name}_clk"]
  $sram_net setSigType CLOCK
  [$local findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  dict set sram_buffers $name [list $buffer $pin_x $pin_y $target]
}

set late [dict keys $sram_buffers]
for {set pass 0} {$pass < 6 && [llength $late]} {incr pass} {
  foreach name $late {
    lassign [dict get $sram_buffers $name] buffer pin_x pin_y target
    set input [$buffer findITerm A]
    if {$pass == 0} {
      set delay 60.0
    } else {
      # Against the arrival that the tap had before any SRAM joined it, as
      # the choice of tap reckons.
      set tap_arrival [dict get $tree_arrivals [[$input getNet] getName]]
      set delay [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $tap_arrival}]
    }
    set tap [sram_tap $tree_nets $pin_x $pin_y $target $delay]
    if {$tap eq ""} {
      error "cts_post: no tree net lets $name arrive before [format %.1f $target] ps"
    }
    lassign $tap net_name arrival net_x net_y
    $input disconnect
    $input connect [$block findNet $net_name]
    $buffer setLocation $net_x $net_y
    utl::info FLW 912 [format "cts_post: %s pass %d hangs on %s (%.1f ps at its driver, %.1f ps after it), registers from %.1f ps" \
      $name $pass $net_name $arrival $delay $target]
  }
  detailed_placement
  estimate_parasitics -placement
  set late {}
  dict for {name entry} $sram_buffers {
    if {[get_property [get_pins $name/clk] arrival_max_rise] > [lindex $entry 3]} {
      lappend late $name
    }
  }
}
dict for {name entry} $sram_buffers {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  utl::info FLW 913 [format "cts_post: %s clock at %.1f ps, registers from %.1f ps" $name $arrival [lindex $entry 3]]
}

global_connect

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/4_repaired_timing.rpt
report_tns -max -digits 1 >> $reports/4_repaired_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_repaired_timing.rpt
report_clock_skew -digits 1 >> $reports/4_repaired_timing.rpt
report_clock_skew -hold -digits 1 >> $reports/4_repaired_timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/4_repaired_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $reports/4_repaired_timing.rpt
