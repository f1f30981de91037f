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
