# Buffers that placement inserts have no supply connections until the stored rules are applied again.
global_connect

# The reserve near the north-facing notch edge only steers global placement. Left in place, it makes the
# detailed placement check reject the end caps under it (DPL-0004), so it is removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
