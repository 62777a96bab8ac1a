# the density limits over the ingest and register file steer global placement only.
# The legalizer takes a partial blockage for a full one and cannot place the cells
# under it, so the limits are removed once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
