# The floorplan must hold legal macros and a grid that reaches every supply pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set faults {}

# MACROS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name has orientation [$inst getOrient], not R0 or MY"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 8} {
  lappend faults "[llength $boxes] macros, expected 8"
}

# SUPPLIES
# Every supply pin of every instance must be on its net, and each macro's
# pins must touch a via of the grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend faults "no supply net $net"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid $net: $message"
  }
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] eq "M4"} { lappend vias [$sbox xMin] [$sbox yMin] }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set reached 0
    foreach {x y} $vias {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { incr reached }
    }
    if {$reached == 0} {
      lappend faults "no via of the grid reaches the $net pins of [$inst getName]"
    }
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] { puts "check_floorplan: $fault" }
  error "check_floorplan: [llength $faults] faults in the floorplan"
}
write_def $::env(RESULTS_DIR)/2_floorplan.def
