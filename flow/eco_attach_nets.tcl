# PATCH NETS
# Finds the base's nets that the no_attach patch connects to, by the
# registers and clock gates that the RTL names, and the spare cells that take
# it. Sourced by flow/eco_attach.tcl, and alone for a dry run.
set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_attach: no instance $name"
  }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_attach: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_attach: net [$net getName] has no driving cell"
}

proc eco_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc eco_is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# RRB OPEN
# rrb_new[e] drives the clock gate of RRB entry e's key and the entry's
# valid, age and mask logic. Behind repeaters it comes from a gate whose
# inputs are alloc, common to all four entries, and a decode of rrb_ptr_q.
set open_gates {}
for {set entry 0} {$entry < 4} {incr entry} {
  set net [eco_net [eco_inst "u_arb.g_rrb\[$entry\].u_icg.u_cell"] ENA]
  set gate [[eco_driver $net] getInst]
  while {[eco_is_repeater $gate]} {
    set gate [[eco_driver [eco_net $gate A]] getInst]
  }
  lappend open_gates $gate
}
set common [lsort -unique [dict values [eco_inputs [lindex $open_gates 0]]]]
foreach gate [lrange $open_gates 1 end] {
  set here [dict values [eco_inputs $gate]]
  set common [lmap net $common {
    if {$net ni $here} continue
    set net
  }]
}
if {[llength $common] != 1} {
  error "eco_attach: the RRB open gates share [llength $common] input nets, expected 1 (alloc)"
}
set alloc_net [lindex $common 0]

# Each gate's other inputs decode the pointer. The fewest decode nets that
# meet every gate exactly once are gated, each only at those gates' pins.
set decode_uses {}
foreach gate $open_gates {
  dict for {pin net} [eco_inputs $gate] {
    if {$net ne $alloc_net} {
      dict lappend decode_uses $net [list $gate $pin]
    }
  }
}
set decode_nets [dict keys $decode_uses]
set gated {}
for {set size 1} {$size <= [llength $decode_nets] && [dict size $gated] == 0} {incr size} {
  for {set mask 1} {$mask < (1 << [llength $decode_nets])} {incr mask} {
    set chosen {}
    for {set bit 0} {$bit < [llength $decode_nets]} {incr bit} {
      if {$mask & (1 << $bit)} {
        lappend chosen [lindex $decode_nets $bit]
      }
    }
    if {[llength $chosen] != $size} continue
    set met {}
    foreach net $chosen {
      foreach use [dict get $decode_uses $net] {
        lappend met [lindex $use 0]
      }
    }
    if {[llength $met] == 4 && [llength [lsort -unique $met]] == 4} {
      foreach net $chosen {
        dict set gated $net [dict get $decode_uses $net]
      }
      break
    }
  }
}
if {[dict size $gated] == 0} {
  error "eco_attach: no set of decode nets meets each RRB open gate once"
}

# LOAD
# no_attach_q takes data_key's bit 140 (u bit 44) when a write passes ARB.
# The bit is the D net of out_key_q[140]. The load enable is that of
# applied_q[0], whose next state is rst & (load ? ~q : q) in an AO33: the
# term with the register's own QN holds load, the other its inverse, beside
# the reset, which both terms hold, and the register's true output.
set bit_net [eco_net [eco_inst "u_arb.out_key_q\[140\]\$_DFF_P_"] D]
set applied [eco_inst "u_arb.applied_q\[0\]\$_SDFFE_PP0P_"]
set applied_qn [eco_net $applied QN]
set next_gate [[eco_driver [eco_net $applied D]] getInst]
if {![string match AO33* [[$next_gate getMaster] getName]]} {
  error "eco_attach: applied_q\[0\] is driven by a [[$next_gate getMaster] getName], expected an AO33"
}
set reset_flop [eco_inst "u_reset.rst_q2\[0\]\$_DFF_P_"]
set reset_n_net [eco_net $reset_flop QN]
set terms [dict create A {} B {}]
dict for {pin net} [eco_inputs $next_gate] {
  dict lappend terms [string index $pin 0] $net
}
set hold_term [expr {$applied_qn in [dict get $terms A] ? "B" : "A"}]
set load_term [expr {$hold_term eq "A" ? "B" : "A"}]
proc eco_one {nets what} {
  if {[llength $nets] != 1} {
    error "eco_attach: [llength $nets] candidates for $what of applied_q\[0\]"
  }
  return [lindex $nets 0]
}
# the reset is in both terms, and q is an inverter of the register's QN
set load_n_net [eco_one [lmap net [dict get $terms $hold_term] {
  if {$net in [dict get $terms $load_term]} continue
  set source [[eco_driver $net] getInst]
  if {[string match INV* [[$source getMaster] getName]] && [dict values [eco_inputs $source]] eq [list $applied_qn]} continue
  set net
}] "the inverse load enable"]
set load_net [eco_one [lmap net [dict get $terms $load_term] {
  if {$net in [dict get $terms $hold_term] || $net eq $applied_qn} continue
  set net
}] "the load enable"]

# SPARES
# The island nearest the RRB open gates and the load enable's gate gives
# every cell of the patch.
proc eco_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc eco_islands_by_distance {point} {
  lassign $point px py
  set islands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> island]} {
      lassign [$inst getLocation] x y
      lappend islands [list [expr {hypot($x - $px, $y - $py)}] $island]
    }
  }
  return [lmap item [lsort -real -index 0 $islands] {lindex $item 1}]
}

set centre [eco_centre [concat $open_gates [list $next_gate [[eco_driver $bit_net] getInst] [[eco_driver $load_n_net] getInst]]]]
set islands [eco_islands_by_distance $centre]
set island [lindex $islands 0]
set spare_flop [eco_inst spare_${island}_flop]
set spare_nor [eco_inst spare_${island}_nor2]
set spare_aoi [eco_inst spare_${island}_aoi21]
set spare_inv [eco_inst spare_${island}_inv1]
set spare_ao [eco_inst spare_${island}_ao22]
set spare_and [eco_inst spare_${island}_and2]
set spare_nand [eco_inst spare_${island}_nand2]
set spare_inv4 [eco_inst spare_${island}_inv4]
if {[dict size $gated] != 2} {
  error "eco_attach: [dict size $gated] decode nets to gate, and the patch gates two"
}

utl::info FLW 920 "eco_attach: alloc [$alloc_net getName], bit [$bit_net getName], load [$load_net getName], load_n [$load_n_net getName], reset_n [$reset_n_net getName]"
utl::info FLW 921 "eco_attach: decode nets [lmap net [dict keys $gated] {$net getName}] gated, island $island"
