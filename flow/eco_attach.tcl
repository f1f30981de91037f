# Metal-only ECO of the no_attach defeature bit on the base's routed database:
# the register and its gates go onto spare cells, and only the nets that the
# patch changes are routed again. No cell is added, removed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source flow/grt_pre.tcl
source flow/eco_attach_nets.tcl

# SCAN NEIGHBOUR
# The register joins one of the shortest chains after the chain's flop
# nearest to the island, and takes that flop's scan enable.
proc eco_scan_next {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list PORT [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $iterm]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco_attach: a scan link from [$net getName] reaches [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set next [eco_scan_next [$port getNet]]
  set order {}
  while {[lindex $next 0] ne "PORT"} {
    lassign $next inst iterm
    lappend order [list $inst $iterm]
    set next [eco_scan_next [eco_net $inst QN]]
  }
  if {[lindex $next 1] ne "scan_out\[$chain\]"} {
    error "eco_attach: chain $chain ends at [lindex $next 1]"
  }
  lappend chains $order
}
set lengths [lmap order $chains {llength $order}]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 922 "eco_attach: chain lengths $lengths"

lassign [$spare_flop getLocation] spare_x spare_y
set best {}
foreach order $chains {
  if {[llength $order] != $shortest} continue
  foreach link [lrange $order 0 end-1] successor [lrange $order 1 end] {
    set flop [lindex $link 0]
    lassign [$flop getLocation] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop $successor]
    }
  }
}
lassign $best scan_distance scan_flop scan_successor
lassign $scan_successor next_flop next_si
set scan_link_net [$next_si getNet]
set scan_enable_net [eco_net $scan_flop SE]

# CLOCK
# The register takes the leaf of applied_q[0], a register of the same loop
# with a free clock: a leaf behind a clock gate would lose loads.
set clock_net [eco_net $applied CLK]
set net $clock_net
while {[llength [$net getBTerms]] == 0} {
  set source [[eco_driver $net] getInst]
  set master [[$source getMaster] getName]
  if {![regexp {^(CK)?(BUF|INV)} $master]} {
    error "eco_attach: the clock of applied_q\[0\] passes [$source getName], a $master"
  }
  set net [eco_net $source A]
}
utl::info FLW 923 "eco_attach: [$spare_flop getName] goes between [$scan_flop getName] and [$next_flop getName] ([format %.1f [expr {$scan_distance / 1000.0}]] um away), clock [$clock_net getName]"

# PATCH
# The spare flop holds no_attach_q as the RTL does, and the late bit passes
# one gate, the AO22:
#   load_go = NOR2(load_n, reset_n)          load & rst
#   hold_go = AOI21(load, load, reset_n)     ~load & rst
#   q       = INVx1(QN)
#   D       = AO22(bit, load_go, q, hold_go) rst & (load ? bit : q)
#   gated   = INVx4(NAND2(rrb_new, QN))      for each entry, at the loads
#                                            that do not move the pointer,
#                                            QN through a BUFx4
set touched {}
proc eco_connect {inst pin net} {
  upvar touched touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend touched $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_attach: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

global_route -start_incremental

set state_n [eco_new_net eco_no_attach_qn]
set state [eco_new_net eco_no_attach_q]
set load_go [eco_new_net eco_no_attach_load]
set hold_go [eco_new_net eco_no_attach_hold]
set next [eco_new_net eco_no_attach_next]
set used [list $spare_flop $spare_nor $spare_aoi $spare_inv $spare_ao]
foreach inst $used {
  $inst setDoNotTouch 0
}

eco_connect $spare_flop QN $state_n
eco_connect $spare_flop D $next
eco_connect $spare_flop CLK $clock_net
eco_connect $spare_flop SE $scan_enable_net
eco_connect $spare_flop SI $scan_link_net

eco_connect $spare_nor A $load_n_net
eco_connect $spare_nor B $reset_n_net
eco_connect $spare_nor Y $load_go
eco_connect $spare_aoi A1 $load_net
eco_connect $spare_aoi A2 $load_net
eco_connect $spare_aoi B $reset_n_net
eco_connect $spare_aoi Y $hold_go
eco_connect $spare_inv A $state_n
eco_connect $spare_inv Y $state
eco_connect $spare_ao A1 $bit_net
eco_connect $spare_ao A2 $load_go
eco_connect $spare_ao B1 $state
eco_connect $spare_ao B2 $hold_go
eco_connect $spare_ao Y $next

# QN is buffered for the far loads: the entries' gates and the scan link.
set state_far [eco_new_net eco_no_attach_qn_far]
$spare_buf setDoNotTouch 0
lappend used $spare_buf
eco_connect $spare_buf A $state_n
eco_connect $spare_buf Y $state_far
eco_connect $next_flop SI $state_far

set index 0
foreach open_net $open_nets gate_island $gate_islands {
  set gate [eco_inst spare_${gate_island}_nand2]
  set inverter [eco_inst spare_${gate_island}_inv4]
  lappend used $gate $inverter
  $gate setDoNotTouch 0
  $inverter setDoNotTouch 0
  set inverse [eco_new_net eco_rrb_open_n_$index]
  set gated_net [eco_new_net eco_rrb_open_$index]
  eco_connect $gate A $open_net
  eco_connect $gate B $state_far
  eco_connect $gate Y $inverse
  eco_connect $inverter A $inverse
  eco_connect $inverter Y $gated_net
  foreach iterm [dict get $open_moves $open_net] {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $gated_net
  }
  incr index
}

# A repeater now on a gated copy keeps its pointer loads on rrb_new through
# a spare repeater of the same polarity.
dict for {repeater split} $split_moves {
  lassign $split open_net pointer_pins
  set kind [expr {[string match INV* [[$repeater getMaster] getName]] ? "inv1" : "buf2"}]
  set copy [eco_take $kind]
  lappend used $copy
  $copy setDoNotTouch 0
  set copy_net [eco_new_net eco_rrb_pointer_$index]
  eco_connect $copy A $open_net
  eco_connect $copy Y $copy_net
  foreach iterm $pointer_pins {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $copy_net
  }
  incr index
}
foreach inst $used {
  $inst setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires. Fill and every cell stay.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_attach_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
global_connect

utl::info FLW 924 "eco_attach: [llength $used] spare cells used: [lmap inst $used {$inst getName}]"
utl::info FLW 925 "eco_attach: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
# The equivalence job names the spare flop after the register it holds.
set names [open $::env(RESULTS_DIR)/6_eco_registers.txt w]
puts $names "[$spare_flop getName] u_arb.no_attach_q\$_SDFFE_PP0P_"
close $names

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
