# Unit bands released, then constraint checks on the globally placed design

# Repair and legalisation may use the whole core, since the legaliser treats a region as a fence
# that keeps every other cell out, buffers included
set block [ord::get_db_block]
set cells_in_bands 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        incr cells_in_bands [llength [$group getInsts]]
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
set property [odb::dbStringProperty_find $block arran_keepout]
if {$property eq "NULL"} {
    error "Bands: the keep-out was not saved before global placement"
}
odb::dbBlockage_create $block {*}[$property getValue]
odb::dbProperty_destroy $property
puts "Unit bands released: $cells_in_bands cells, keep-out blockage restored"

source $::env(ARRAN_FLOW)/timing_check.tcl
