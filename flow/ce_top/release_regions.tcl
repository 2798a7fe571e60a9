# Placement regions released ahead of legalization
# The regions steer global placement and repair. The detailed placer
# legalizes a region's group on its own, and when one cell of the group finds
# no site it unplaces the whole group and puts every cell again from the
# nearest corner of the region. That cleared the middle of column 1's pilot
# stage in top run f12 and pushed its entry flops to both ends. Without the
# groups every cell goes to the nearest free site, and the stages stay
# where global placement and the rows hook put them.
set block [ord::get_db_block]
set released [llength [$block getRegions]]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "release regions: $released regions released"
