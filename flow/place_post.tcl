# NORTH BAND AND PIN ESCAPE
# The blockages of flow/place_pre.tcl steer global placement only. They come
# off before legalization, because they cover tap cells, which the placement
# check then rejects.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 2} {
  error "place_post: $removed blockages with a density limit, expected 2"
}

# PORT NETS
# Timing repair once took the input buffer of ret0_ready out and left an
# OA332 gate on the port, which the sign-off's electrical check rejects. The
# nets of the ports keep their buffers from here on. The clock port is left
# to the clock tree.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  incr held
}
utl::info FLW 914 "place_post: $held port nets held"

# SPARE CELLS
source flow/spares.tcl
