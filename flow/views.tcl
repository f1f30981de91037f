read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)

# ABSTRACT
# Every layer that the block uses is closed over the whole die, so the
# cluster routes nothing over the block. scripts/lef_obstructions.py then
# cuts the pins out of these obstructions.
write_abstract_lef -bloat_occupied_layers $views/gelada_tmu_abstract.lef

# NET NAMES
# The SPEF view is the final extraction, so every port must be on a net of
# its own name, which the netlist writer keeps.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    error "views: port [$bterm getName] is on net [$net getName]"
  }
}

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/gelada_tmu.v

# PIN ORDER
# Offsets are measured from the west end of the north and south edges and
# from the south end of the west and east edges, to the middle of the pin.
# Supply pins lie over the block on M9 and are measured from the west edge.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box yMin] <= [$die yMin]} {
        set edge south
        set offset [expr {$x - [$die xMin]}]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set offset [expr {$x - [$die xMin]}]
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set offset [expr {$y - [$die yMin]}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set offset [expr {$y - [$die yMin]}]
      } elseif {[$bterm getSigType] in {POWER GROUND}} {
        set edge over
        set offset [expr {$x - [$die xMin]}]
      } else {
        error "views: pin [$bterm getName] lies inside the block, on no edge"
      }
      set rank [lsearch {north east south west over} $edge]
      lappend rows [list $rank [$bterm getName] $direction $edge [[$box getTechLayer] getName] [expr {$offset / $dbu}]]
    }
  }
}

set rows [lsort -integer -index 0 [lsort -real -index 5 $rows]]
set table [open $views/gelada_tmu_pins.tsv w]
puts $table "pin\tdirection\tedge\tlayer\toffset_um"
foreach row $rows {
  puts $table [format "%s\t%s\t%s\t%s\t%.3f" {*}[lrange $row 1 end]]
}
puts $table "end\t[llength $rows]"
close $table
