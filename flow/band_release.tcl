set released 0
# The partial blockages of flow/band_blockage.tcl guide global placement only.
# The detailed placer counts every tap and endcap under one as off its row, so
# they go before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 915 "Released $released partial blockages before detailed placement."
