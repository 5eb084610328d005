# Unit bands as placement regions, for global placement only

# The placer counts every placement blockage against every region, so the key-fuse keep-out
# would leave the link's band with less than no room. The blockage is lifted for global
# placement, and flow/global_place_check.tcl puts it back before legalisation, which keeps
# cells out of it. The empty region left in its place does not keep cells out: in trial f5h an
# empty region over each macro changed no cell's place.
source $::env(ARRAN_FLOW)/units.tcl
set block [ord::get_db_block]

# No buffer between a synchroniser's two stages: timing-driven placement keeps the buffers that
# its repair adds, and in trial f6a it put one between two stages of the link's enable
# synchroniser. flow/global_place_check.tcl moves each second stage beside its first and lifts
# this again.
set stage1_nets 0
foreach inst [$block getInsts] {
    if {![regexp {\.stage1(\\\[[0-9]+\\\])?\$[^.]*$} [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    [$output getNet] setDoNotTouch 1
    incr stage1_nets
}
puts "Synchronisers: $stage1_nets first-stage nets kept from buffering in global placement"

# ARRAN_BANDS=0 places without the bands, for trials that compare the two placements
if {[info exists ::env(ARRAN_BANDS)] && $::env(ARRAN_BANDS) eq "0"} {
    puts "Unit bands: off (ARRAN_BANDS=0), the keep-out stays a placement blockage"
    return
}

# With the bands, the port buffers go in here, ahead of the stage's own step, so that each joins
# its neighbours' band. The stage's timing-driven mode removes every buffer after this hook and
# then buffers the ports itself, so with it the stage's own buffers stand; without the bands the
# stage buffers the ports alone. This hook had buffered them and barred the stage from it in
# every run, and in run F6 (timing-driven, no bands) 213 ports were left with no buffer.
remove_buffers
buffer_ports
if {!$::env(GPL_TIMING_DRIVEN)} {
    set ::env(DONT_BUFFER_PORTS) 1
}

set dbu [$block getDbUnitsPerMicron]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "Bands: expected the keep-out as the only placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_rect [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
odb::dbStringProperty_create $block arran_keepout $keepout_rect
odb::dbBlockage_destroy [lindex $blockages 0]
set region [odb::dbRegion_create $block keepout]
odb::dbBox_create $region {*}$keepout_rect

lassign [::arran_assign_rest [::arran_unit_cells]] unit_cells rest
set bands [dict create]
dict for {unit cells} $unit_cells {
    set property [odb::dbStringProperty_find $block "arran_band_$unit"]
    if {$property eq "NULL"} {
        error "Bands: no band for unit $unit on the floorplan"
    }
    dict set bands $unit [$property getValue]
}

# Cells that reach no unit, tie cells on output ports, join the band nearest their port
foreach inst $rest {
    set pin_x {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                set pin_x [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    if {$pin_x eq ""} {
        error "Bands: [$inst getName] reaches neither a unit nor a placed port"
    }
    lassign $pin_x x y
    set nearest ""
    dict for {unit rects} $bands {
        foreach rect $rects {
            lassign $rect left bottom right top
            set dx [expr {max($left - $x, 0.0, $x - $right)}]
            set dy [expr {max($bottom - $y, 0.0, $y - $top)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $unit
                set best $distance
            }
        }
    }
    dict lappend unit_cells $nearest $inst
}

dict for {unit cells} $unit_cells {
    set region [odb::dbRegion_create $block $unit]
    foreach rect [dict get $bands $unit] {
        lassign $rect left bottom right top
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    }
    set group [odb::dbGroup_create $region $unit]
    foreach inst $cells {
        if {![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
    puts [format "Band %-9s %6d cells" $unit [llength $cells]]
}
