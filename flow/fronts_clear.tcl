set cleared 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr cleared
  }
}
puts "half-density fronts cleared: $cleared"
