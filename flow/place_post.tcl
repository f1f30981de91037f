# NORTH BAND
# The blockage of flow/place_pre.tcl steers global placement only. It comes
# off before legalization, because it covers tap cells, which the placement
# check then rejects.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "place_post: $removed blockages with a density limit, expected 1"
}
