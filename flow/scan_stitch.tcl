# Eight chains of equal length, stitched by location after a first placement.
# The flops are split into eight strips from west to east with equal counts;
# each chain climbs the west half of its strip and comes back down the east
# half, so that both of its ends lie near the scan pins on the south edge.
set block [ord::get_db_block]
set chains 8

# FIRST PLACEMENT
# The floorplan places every pin, so the flow skips its placement without
# pins; the chains are stitched on this one instead.
global_placement -density [place_density_with_lb_addon]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

proc chain_order {members} {
  # West half upwards, east half downwards, in bands of 5 um.
  set band [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set by_x [lsort -integer -index 0 [lsort -index 2 $members]]
  set half [expr {[llength $by_x] / 2}]
  set up {}
  foreach flop [lrange $by_x 0 [expr {$half - 1}]] {
    lassign $flop x y
    set row [expr {$y / $band}]
    lappend up [list $row [expr {$row % 2 ? -$x : $x}] {*}$flop]
  }
  set down {}
  foreach flop [lrange $by_x $half end] {
    lassign $flop x y
    set row [expr {$y / $band}]
    lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] {*}$flop]
  }
  set ordered {}
  foreach flop [concat [lsort -integer -index 0 [lsort -integer -index 1 $up]] \
                       [lsort -integer -index 0 [lsort -integer -index 1 $down]]] {
    lappend ordered [lindex $flop 5]
  }
  return $ordered
}

proc port_term {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  return $bterm
}

set by_x [lsort -integer -index 0 [lsort -index 2 $flops]]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set members [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set order [chain_order $members]

  # SCAN IN
  set scan_in [port_term "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # SCAN OUT
  # The RTL ties scan_out low; the tie cell goes once the port leaves its net.
  set scan_out [port_term "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  utl::info FLW 902 "scan_stitch: chain $chain has $length flops"
}
