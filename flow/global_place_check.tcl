# Unit bands released, then constraint checks on the globally placed design

# Repair and legalisation may use the whole core, since the legaliser treats a region as a fence
# that keeps every other cell out, buffers included
set block [ord::get_db_block]

# Global placement stops at 10% overflow, and a region does not hold every cell of its group:
# in trial f5e 2,313 of the filter's cells lay over the history macro beside its band, and
# legalisation then put them in the rows under the macro, with their nets across it. Each cell
# outside its band moves to the nearest place inside it, before the bands are released.
proc ::arran_into_region {inst boxes} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set best ""
    foreach region_box $boxes {
        set x1 [$region_box xMin]
        set y1 [$region_box yMin]
        set x2 [expr {[$region_box xMax] - $width}]
        set y2 [expr {[$region_box yMax] - $height}]
        if {$x2 < $x1 || $y2 < $y1} continue
        set x [expr {min(max([$box xMin], $x1), $x2)}]
        set y [expr {min(max([$box yMin], $y1), $y2)}]
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    if {$best eq "" || [lindex $best 0] == 0} {
        return 0
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    return 1
}
set moved_in 0
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[$inst isPlaced] && ![$inst isFixed]} {
                incr moved_in [::arran_into_region $inst $boxes]
            }
        }
    }
}
puts "Unit bands: $moved_in cells moved into their bands"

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
