set block [ord::get_db_block]
set chains 8

proc scan_successors {net} {
  # SI pins behind a net, through the repeaters that repair put on it
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $found
}

proc scan_repeaters {net} {
  # Repeaters between a net and the SI pins behind it
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [scan_successors $output]]} {
        lappend found $inst {*}[scan_repeaters $output]
      }
    }
  }
  return $found
}

# CHAINS AS STITCHED
set orders {}
set repeaters {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first [scan_successors $net]
  if {[llength $first] != 1} {
    error "scan_order: scan_in\[$chain\] reaches [llength $first] scan inputs"
  }
  set order $first
  set inst [lindex $first 0]
  while 1 {
    set qn_net [[$inst findITerm QN] getNet]
    set next [scan_successors $qn_net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "scan_order: [$inst getName] drives [llength $next] scan inputs"
    }
    foreach repeater [scan_repeaters $qn_net] { lappend repeaters [$repeater getName] }
    set inst [lindex $next 0]
    lappend order $inst
    if {[llength $order] > 100000} {
      error "scan_order: chain $chain does not end"
    }
  }
  set end_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set pending [list [[$inst findITerm QN] getNet]]
  set reached 0
  while {[llength $pending] && !$reached} {
    set pending [lassign $pending net]
    if {$net eq $end_net} { set reached 1 }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
        lappend pending [[$cell findITerm Y] getNet]
      }
    }
  }
  if {!$reached} {
    error "scan_order: chain $chain ends at [$inst getName], away from scan_out\[$chain\]"
  }
  lappend orders $order
  incr total [llength $order]
}
# Idle spare flops, whose scan input is still on their island's tie net, are
# on no chain.
set flop_count 0
set idle_spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_net [[$inst findITerm SI] getNet]
  if {[regexp {^spare_\d+_flop$} [$inst getName]] && $scan_net ne "NULL" && [regexp {^spare_\d+_lo$} [$scan_net getName]]} {
    incr idle_spares
  } else {
    incr flop_count
  }
}
if {$total != $flop_count} {
  error "scan_order: the chains hold $total of $flop_count scan flops, besides $idle_spares idle spare flops"
}

# NEW ORDER
# The chains were stitched by place before the tree existed, so most links
# joined flops of different clock leaves, and hold repair padded them. Each
# chain keeps its flops and both ends, and still goes up the west half of its
# strip and down the east half. The flops of one leaf now follow one another
# at the place of the leaf's centre on that path, each followed by the
# nearest one left.
set same_before 0
set same_after 0
set length_before 0
set length_after 0
proc link_length {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set top [[$block getDieArea] yMax]
set new_orders {}
foreach order $orders {
  set head [lindex $order 0]
  set tail [lindex $order end]
  set xs {}
  foreach inst $order { lappend xs [lindex [$inst getLocation] 0] }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]

  set leaves {}
  foreach inst [lrange $order 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {double($sum_x) / [llength $members]}]
    set y [expr {double($sum_y) / [llength $members]}]
    lappend ranked [list [expr {$x < $middle ? $y : 2.0 * $top - $y}] $leaf]
  }

  set new_order [list $head]
  set current $head
  foreach entry [lsort -real -index 0 $ranked] {
    set left [dict get $leaves [lindex $entry 1]]
    while {[llength $left]} {
      set best 0
      set best_length Inf
      for {set i 0} {$i < [llength $left]} {incr i} {
        set length [link_length $current [lindex $left $i]]
        if {$length < $best_length} {
          set best $i
          set best_length $length
        }
      }
      set current [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_order $current
    }
  }
  lappend new_order $tail
  if {[llength $new_order] != [llength $order]} {
    error "scan_order: a chain of [llength $order] flops came out with [llength $new_order]"
  }
  foreach pair [list [list $order before] [list $new_order after]] {
    lassign $pair list when
    for {set i 1} {$i < [llength $list]} {incr i} {
      set from [lindex $list [expr {$i - 1}]]
      set to [lindex $list $i]
      incr length_$when [link_length $from $to]
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} { incr same_$when }
    }
  }
  lappend new_orders $new_order
}

# RESTITCH
# Every SI but the first of a chain goes straight onto the QN net of the
# flop before it. Repeaters that served only old links are removed.
foreach order $new_orders {
  for {set i 1} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
  }
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [lsort -unique $repeaters] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set changed 1
  }
}
set dbu [$block getDefUnits]
utl::info FLW 915 [format "scan_order: %d links, %d within one leaf before and %d after; %.0f um of links before, %.0f after; %d repeaters removed" \
  [expr {$total - $chains}] $same_before $same_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
