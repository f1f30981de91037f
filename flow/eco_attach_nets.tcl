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

# Each open gate's output is rrb_new of its entry. Its loads load the entry's
# key, valid, age and mask, and some of them also the pointer, which the RTL
# advances on alloc whether an entry opens or not. Each load is classed by the
# registers behind it: the pointer's stay on rrb_new, the rest move to the
# gated copy. A repeater that serves both moves, and its pointer loads get a
# spare repeater of their own on rrb_new.
proc eco_registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend found {*}[eco_registers_of [$iterm getInst] $depth]
  }
  return [lsort -unique $found]
}

proc eco_registers_of {inst depth} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [$inst isBlock]} {
    return [list [$inst getName]]
  }
  if {$depth > 12} {
    error "eco_attach: the cone behind [$inst getName] is deeper than 12 gates"
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[eco_registers_behind [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc eco_class {registers} {
  set pointer 0
  set other 0
  foreach name $registers {
    if {[string match {u_arb.rrb_ptr_q*} $name]} {
      set pointer 1
    } else {
      set other 1
    }
  }
  return [expr {$pointer && $other ? "both" : ($pointer ? "pointer" : "other")}]
}

# open_moves: for each entry, the load pins that move to the gated copy;
# split_moves: for each repeater that moves, its output's pointer pins.
set open_nets {}
set open_moves {}
set split_moves {}
foreach gate $open_gates {
  set net [[lindex [lmap iterm [$gate getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0] getNet]
  lappend open_nets $net
  set moves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set class [eco_class [eco_registers_of $inst 0]]
    if {$class eq "pointer"} continue
    lappend moves $iterm
    if {$class eq "both"} {
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        error "eco_attach: [$inst getName] serves the pointer and the entry and is no repeater"
      }
      set output [eco_net $inst Y]
      set pointer_pins {}
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        set load_class [eco_class [eco_registers_of [$load getInst] 0]]
        if {$load_class eq "both"} {
          error "eco_attach: [[$load getInst] getName] behind [$inst getName] serves the pointer and the entry"
        }
        if {$load_class eq "pointer"} {
          lappend pointer_pins $load
        }
      }
      dict set split_moves $inst [list $net $pointer_pins]
    }
  }
  dict set open_moves $net $moves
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

set spare_buf [eco_inst spare_${island}_buf4]

# Each entry's gate is a NAND2 and an INVx4 of the island nearest its open
# gate, since rrb_new arrives late and the INVx4 drives the entry's loads
# with a sharp edge. Repeaters come from the nearest islands with one free.
set free_spares {}
foreach index $islands {
  foreach kind {inv1 buf2} {
    set inst [eco_inst spare_${index}_$kind]
    if {$inst ne $spare_inv} {
      dict lappend free_spares $kind $inst
    }
  }
}
proc eco_take {kind} {
  upvar free_spares free_spares
  set insts [dict get $free_spares $kind]
  dict set free_spares $kind [lrange $insts 1 end]
  return [lindex $insts 0]
}
set gate_islands {}
foreach gate $open_gates {
  foreach index [eco_islands_by_distance [$gate getLocation]] {
    if {$index ni $gate_islands} {
      lappend gate_islands $index
      break
    }
  }
}
utl::info FLW 920 "eco_attach: alloc [$alloc_net getName], bit [$bit_net getName], load [$load_net getName], load_n [$load_n_net getName], reset_n [$reset_n_net getName]"
utl::info FLW 921 "eco_attach: island $island, [llength [concat {*}[dict values $open_moves]]] loads of rrb_new move to the gated copies, [dict size $split_moves] repeaters split"
