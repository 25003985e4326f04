# RELEASE THE CHANNEL DENSITY LIMITS
# The partial blockages guide global placement only. Legalization would
# refuse the taps under them, and repair may use the room.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
