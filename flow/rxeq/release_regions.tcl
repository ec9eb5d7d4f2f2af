# Placement regions released

# Drop the regions once global placement has used them. Repair buffers would join a group and be
# dragged into its region by legalization, up to 180 um away from the net they serve.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "floorplan: released $released placement groups"
