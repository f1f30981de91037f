# SPARE CELLS
# Islands of spare cells on a regular grid over the standard-cell area, for
# metal-only changes after the base layers are fixed. Each island holds one
# cell of every kind below. Gate inputs and the flop's pins go to the island's
# tie-low cell and outputs stay open. Gates and tie nets are dont_touch; the
# flops are left free, since a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set spare_kinds {
  nand2 NAND2x1   nor2 NOR2x1   and2 AND2x2   or2 OR2x2
  xor2 XOR2x1     xnor2 XNOR2x1 aoi21 AOI21x1 oai21 OAI21x1
  ao22 AO22x1     inv1 INVx1    inv4 INVx4    buf2 BUFx2
  buf4 BUFx4      flop SDFHx1   tielo TIELOx1 tiehi TIEHIx1
}

set masters {}
foreach {kind cell} $spare_kinds {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_R"
  }
  dict set masters $kind $master
}

# GRID
# Seven rows of islands across the core, the outer ones 1.5 um inside its
# edge. Even rows hold nine islands from edge to edge, odd rows eight between
# them, so that every row point lies within about 15 um of an island.
set core [$block getCoreArea]
set margin [expr {round(1.5 * $dbu)}]
set x_low [$core xMin]
set x_high [$core xMax]
set y_low [expr {[$core yMin] + $margin}]
set y_high [expr {[$core yMax] - $margin}]
set columns 8
set island_rows 7
set pitch_x [expr {double($x_high - $x_low) / $columns}]
set pitch_y [expr {double($y_high - $y_low) / ($island_rows - 1)}]

set targets {}
for {set j 0} {$j < $island_rows} {incr j} {
  set y [expr {round($y_low + $j * $pitch_y)}]
  if {$j % 2 == 0} {
    for {set i 0} {$i <= $columns} {incr i} {
      lappend targets [list [expr {round($x_low + $i * $pitch_x)}] $y]
    }
  } else {
    for {set i 0} {$i < $columns} {incr i} {
      lappend targets [list [expr {round($x_low + ($i + 0.5) * $pitch_x)}] $y]
    }
  }
}

# PLACES
# A target inside a macro or its halo moves to the nearest pair of rows that
# can take the island, eight cells a row, centred on the target.
proc spare_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

proc spare_place {rows target width} {
  lassign $target tx ty
  set best {}
  foreach row $rows {
    lassign $row x_min x_max y_min y_max orient site
    set low [expr {$x_min + $width / 2}]
    set high [expr {$x_max - $width / 2}]
    if {$high <= $low} continue
    set cx [expr {min(max($tx, $low), $high)}]
    set x [expr {$x_min + (($cx - $width / 2 - $x_min) / $site) * $site}]
    set upper {}
    foreach other $rows {
      lassign $other o_min o_max o_low
      if {$o_low == $y_max && $o_min <= $x && $o_max >= $x + $width} {
        set upper $other
      }
    }
    if {$upper eq ""} continue
    set distance [expr {hypot($cx - $tx, $y_max - $ty)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [list $y_min $orient] [list $y_max [lindex $upper 4]]]
    }
  }
  return [lrange $best 1 end]
}

set rows [spare_rows $block]
set half_widths {0 0}
set kind_index 0
foreach {kind cell} $spare_kinds {
  lset half_widths [expr {$kind_index / 8}] [expr {[lindex $half_widths [expr {$kind_index / 8}]] + [[dict get $masters $kind] getWidth]}]
  incr kind_index
}
set half_width [tcl::mathfunc::max {*}$half_widths]

set created 0
set island 0
foreach target $targets {
  lassign [spare_place $rows $target $half_width] x_start lower upper
  set tie [odb::dbNet_create $block spare_${island}_lo]
  set kind_index 0
  foreach {kind cell} $spare_kinds {
    if {$kind_index % 8 == 0} {
      set x $x_start
      lassign [expr {$kind_index < 8 ? $lower : $upper}] y orient
    }
    set master [dict get $masters $kind]
    set inst [odb::dbInst_create $block $master spare_${island}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr created
    incr kind_index
    foreach mterm [$master getMTerms] {
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  incr island
}
global_connect
utl::info FLW 915 "spares: $created cells in $island islands, [llength [dict keys $masters]] kinds"
