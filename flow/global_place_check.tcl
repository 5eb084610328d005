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
if {[info exists ::env(ARRAN_BANDS)] && $::env(ARRAN_BANDS) eq "0"} {
    if {$property ne "NULL" || $cells_in_bands != 0} {
        error "Bands: off, yet bands or a lifted keep-out were found"
    }
} elseif {$property eq "NULL"} {
    error "Bands: the keep-out was not saved before global placement"
}
if {$property ne "NULL"} {
    odb::dbBlockage_create $block {*}[$property getValue]
    odb::dbProperty_destroy $property
    puts "Unit bands released: $cells_in_bands cells, keep-out blockage restored"
}

# A synchroniser into the link's clock whose source, whose source's other loads and whose second
# stage's loads are all the link's cells stands in the link's band, as the floorplan plans it. Nothing pulls its first stage toward the link: the
# first stage's input comes from another clock's logic, and its second stage follows it (below).
# Timing-driven placement therefore leaves it near its source, and in runs m2 and m3 the
# counted-word synchroniser that the mends add to the link lay 500 um north of the band, which
# put the link under its floor in the plan check. Each such first stage moves to the nearest place
# in the band before its second stage is moved beside it; the wire that this lengthens is the
# crossing's, which the constraints bound at 7 ns. A synchroniser of another clock, or one whose
# source or second stage also serves other units, stays where placement put it: in trial m4a, with every
# synchroniser of the link moved, the core-clock status synchroniser's path to the front's
# dropped-word count read -0.68 ns after placement, and a channel enable's path into lane 2
# -0.39 ns, where run m3's placement read -0.03 ns.
source $::env(ARRAN_FLOW)/units.tcl
set dbu [$block getDbUnitsPerMicron]
set link_band [odb::dbStringProperty_find $block arran_band_link]
if {$link_band eq "NULL"} {
    error "Synchronisers: no band for the link on the floorplan"
}
set link_band [$link_band getValue]
set link_clock [[$block findBTerm sec_clk] getNet]
set link_cells [dict create]
foreach inst [dict get [lindex [::arran_assign_rest [::arran_unit_cells]] 0] link] {
    dict set link_cells [$inst getName] 1
}
set link_first_stages 0
set link_moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.stage1((?:\\\[[0-9]+\\\])?)\$[^.]*$} [$inst getName] -> prefix]} continue
    set clock [$inst findITerm CLK]
    set input [$inst findITerm D]
    set output [$inst findITerm Q]
    if {"NULL" in [list $clock $input $output] || ![dict exists $link_cells [$inst getName]]} continue
    set input [$input getNet]
    set output [$output getNet]
    if {[$clock getNet] ne $link_clock || $input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
    set dedicated [dict exists $link_cells [[[$input getFirstOutput] getInst] getName]]
    foreach load [$input getITerms] {
        set other [$load getInst]
        if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
        if {![dict exists $link_cells [$other getName]]} {
            set dedicated 0
        }
    }
    set seconds 0
    foreach load [$output getITerms] {
        set other [$load getInst]
        if {$other eq $inst || [string first "$prefix." [$other getName]] != 0} continue
        incr seconds
        set far_output [$other findITerm Q]
        if {$far_output eq "NULL" || [$far_output getNet] eq "NULL"} {
            set dedicated 0
            continue
        }
        foreach far [[$far_output getNet] getITerms] {
            set far_inst [$far getInst]
            if {$far_inst ne $other && ![dict exists $link_cells [$far_inst getName]]} {
                set dedicated 0
            }
        }
    }
    if {!$dedicated || $seconds == 0} continue
    incr link_first_stages
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set best ""
    foreach rect $link_band {
        lassign [lmap value $rect {expr {round($value * $dbu)}}] x1 y1 x2 y2
        set x2 [expr {$x2 - $width}]
        set y2 [expr {$y2 - $height}]
        if {$x2 < $x1 || $y2 < $y1} continue
        set x [expr {min(max([$box xMin], $x1), $x2)}]
        set y [expr {min(max([$box yMin], $y1), $y2)}]
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    if {$best eq ""} {
        error "Synchronisers: the link's band has no room for [$inst getName]"
    }
    if {[lindex $best 0] > 0} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr link_moved
    }
}
if {$link_first_stages == 0} {
    error "Synchronisers: no first stage of a synchroniser into the link found"
}
puts "Synchronisers: $link_moved of $link_first_stages first stages into the link moved into its band"

# Each synchroniser's second stage stands beside its first. Timing-driven placement pulls the
# second stage toward its loads, and in trial f6a (no bands) the link's enable synchroniser
# stages ended 400 um apart with a buffer between them, which the scan stitch refuses. The
# first stage's net was kept from buffering through global placement (flow/place_bands.tcl).
set stage_pattern {^(.*)\.stage1((?:\\\[[0-9]+\\\])?)\$[^.]*$}
set first_stages 0
set synchronisers 0
foreach inst [$block getInsts] {
    if {![regexp $stage_pattern [$inst getName] -> prefix index]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    incr first_stages
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst || [[$load getMTerm] getName] ne "D"} continue
        if {[string first "$prefix." [$other getName]] != 0} continue
        lassign [$inst getLocation] x y
        $other setLocation $x $y
        incr synchronisers
    }
}
if {$synchronisers == 0 || $synchronisers != $first_stages} {
    error "Synchronisers: $synchronisers second stages found beside $first_stages first stages"
}
puts "Synchronisers: $synchronisers second stages moved beside their first"

source $::env(ARRAN_FLOW)/timing_check.tcl
