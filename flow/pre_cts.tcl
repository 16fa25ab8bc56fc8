# the fences have done their work once the cells are placed; the tree and repair buffers go anywhere
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
