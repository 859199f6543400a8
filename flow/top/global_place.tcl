# WINDOW WRITER
# The writer's region has drawn its registers to the west edge. The resizer
# and the legaliser run without it, because the legaliser keeps every other
# cell out of a region, and the window port's buffers must sit there too.
set region [[ord::get_db_block] findRegion writer_region]
if {$region eq "NULL"} {
  error "no writer_region in the placed design"
}
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
puts "Window writer region removed after global placement"
