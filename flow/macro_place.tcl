# Macro columns: pin edges face their logic bands, never rotated

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set keepout_height 300.0
set min_channel 60.0

# Find the macros by master and hierarchy
set ring {}
set history {}
set holdover {}
array set keystream {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        if {[regexp {lane[^0-9.]*([0-9]+)} $name -> lane]} {
            lappend keystream($lane) $inst
        } else {
            lappend ring $inst
        }
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        if {[regexp {hist} $name]} {
            lappend history $inst
        } elseif {[regexp {hold|log} $name]} {
            lappend holdover $inst
        } else {
            error "Macro $name is neither the measurement history nor the holdover log"
        }
    } elseif {[[$inst getMaster] isBlock]} {
        error "Unexpected macro $name ($master)"
    }
}
set lanes [lsort -integer [array names keystream]]
set single 1
foreach lane $lanes {
    set single [expr {$single && [llength $keystream($lane)] == 1}]
}
if {[llength $ring] != 1 || [llength $history] != 1 || [llength $holdover] != 1 || $lanes ni {{0 1 2} {0 1 2 3}} || !$single} {
    error "Expected one ring, one history, one holdover log and keystream buffers of lanes 0 to 2 or 0 to 3, found ring [llength $ring], history [llength $history], holdover [llength $holdover], lanes $lanes"
}

proc macro_height {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

proc macro_width {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Bands sized from the synthesised area of the units that they hold
#
# Each column stacks macros and bands from the bottom. A band reaches from its column's outer
# edge into the middle column. The register block takes a strip of the middle column over the
# whole height, beside every unit that it reads and writes: in run F4 it sat over the holdover
# log, and the lanes' and filter's register traffic (1,749 nets in trial f5a) had only the
# 210 um gap beside the macro to cross it, where global route overflowed. The strip's width and
# the split x_west are set so that every unit sees the same density of cells over the room that
# its band leaves beside the macros.
if {[info exists keystream(3)]} {
    error "Band sizing covers three lanes; a fourth lane needs its band added"
}
source $::env(ARRAN_FLOW)/units.tcl
set ks0 $keystream(0)
set ks1 $keystream(1)
set ks2 $keystream(2)
set ring [lindex $ring 0]
set history [lindex $history 0]
set holdover [lindex $holdover 0]
set link_depth 100.0
set keepout_width 380.0

set unit_cells [::arran_unit_cells]
foreach unit [dict keys $unit_cells] {
    set area($unit) [::arran_cells_area [dict get $unit_cells $unit]]
}
proc macro_area {inst} {
    return [expr {[macro_width $inst] * [macro_height $inst]}]
}
set west_cells [expr {$area(lane0) + $area(front) + $area(lane2)}]
set east_cells [expr {$area(lane1) + $area(filter)}]
set west_macros [expr {[macro_area $ks0] + [macro_area $ring] + [macro_area $ks2]}]
set east_macros [expr {[macro_area $ks1] + [macro_area $history] + [macro_area $holdover]}]
set pocket_x [expr {$core_x1 + $keepout_width}]
set pocket_height [expr {$keepout_height - $link_depth}]
# Lane 0 takes the pocket east of the keep-out only beyond KS0's east end, since the pocket's
# cells under KS0 reach the lane above it only round the macro: trial f5c's global route
# overflowed over KS0 (2,648 of 22,119). The rest of the pocket stays out of every band: given
# to the link's band, its few cells spread so thin that global placement diverged (GPL-0307).
set lane_pocket_x [expr {$core_x1 + [macro_width $ks0]}]
set above_keepout [expr {$core_y2 - $core_y1 - $keepout_height}]

proc split_densities {x_west geometry} {
    dict with geometry {}
    set west_room [expr {($x_west - $core_x1) * $above_keepout + ($x_west - $lane_pocket_x) * $pocket_height \
        - $west_macros}]
    set east_room [expr {($core_x2 - $x_west - $strip) * ($core_y2 - $core_y1) - $east_macros}]
    return [list [expr {$west_cells / $west_room}] [expr {$east_cells / $east_room}]]
}
# The strip starts 100 um wide; each round sets the split for the strip, then the strip for the
# density that the split gives, until both settle. The strip holds its cells at three quarters
# of that density, since every route between the halves crosses it: in trial f5c, at the same
# density, global placement's routability pass inflated the strip's cells by 38% and gave up
# for all bands when the strip's target passed 0.99.
set strip_share 0.75
if {[info exists ::env(ARRAN_STRIP_SHARE)]} {
    # For trials only: the flow keeps the figure above
    set strip_share $::env(ARRAN_STRIP_SHARE)
}
set strip 100.0
for {set round 0} {$round < 20} {incr round} {
    set geometry [dict create core_x1 $core_x1 core_x2 $core_x2 core_y1 $core_y1 core_y2 $core_y2 \
        lane_pocket_x $lane_pocket_x pocket_height $pocket_height above_keepout $above_keepout strip $strip \
        west_cells $west_cells east_cells $east_cells west_macros $west_macros east_macros $east_macros]
    set low [expr {$core_x1 + [macro_width $ks0]}]
    set high [expr {$core_x2 - [macro_width $ks1] - $strip}]
    lassign [split_densities $low $geometry] west_low east_low
    lassign [split_densities $high $geometry] west_high east_high
    if {$west_low < $east_low || $west_high > $east_high} {
        error "Bands: no split of the middle column evens the densities"
    }
    for {set step 0} {$step < 50} {incr step} {
        set x_west [expr {($low + $high) / 2.0}]
        lassign [split_densities $x_west $geometry] west_density east_density
        if {$west_density > $east_density} {
            set low $x_west
        } else {
            set high $x_west
        }
    }
    set density [lindex [split_densities $x_west $geometry] 1]
    set new_strip [snap_up [expr {$area(registers) / ($strip_share * $density) / ($core_y2 - $core_y1)}] \
        0.0 $site_width]
    if {abs($new_strip - $strip) < $site_width} break
    set strip $new_strip
}
if {$strip < $min_channel} {
    error [format "Bands: the register strip is %.1f um, under %.0f um" $strip $min_channel]
}
set x_west [snap_down $x_west $core_x1 $site_width]
set x_east [snap_up [expr {$x_west + $strip}] $core_x1 $site_width]
set density [lindex [split_densities $x_west $geometry] 1]
set west_width [expr {$x_west - $core_x1}]
set east_width [expr {$core_x2 - $x_east}]

# Band tops, snapped to rows
set ks0_y [snap_up [expr {$core_y1 + $keepout_height}] $core_y1 $row_height]
set lane0_top [expr {$ks0_y + ($area(lane0) / $density + [macro_area $ks0] \
    - ($x_west - $lane_pocket_x) * $pocket_height) / $west_width}]
set ring_y [snap_up $lane0_top $core_y1 $row_height]
set front_top [snap_up [expr {$ring_y + ($area(front) / $density + [macro_area $ring]) / $west_width}] \
    $core_y1 $row_height]
# The ring's pins face the packer and reader's band, which keeps at least the channel's height
set front_top [expr {max($front_top, [snap_up [expr {$ring_y + [macro_height $ring] + $min_channel}] \
    $core_y1 $row_height])}]
set ks2_y [snap_down [expr {$core_y2 - [macro_height $ks2]}] $core_y1 $row_height]
set ks1_y $core_y1
set history_y [snap_up [expr {$core_y1 + ($area(lane1) / $density + [macro_area $ks1]) / $east_width}] \
    $core_y1 $row_height]
# The filter's band takes the rest of the east column, the holdover log under the north edge
set holdover_y [snap_down [expr {$core_y2 - [macro_height $holdover]}] $core_y1 $row_height]
set filter_top $core_y2
foreach {name height} [list "lane 0" [expr {$ring_y - $ks0_y - [macro_height $ks0]}] \
        "packer and reader" [expr {$front_top - $ring_y - [macro_height $ring]}] \
        "lane 2" [expr {$ks2_y - $front_top}] \
        "lane 1" [expr {$history_y - $ks1_y - [macro_height $ks1]}] \
        "filter" [expr {$holdover_y - $history_y - [macro_height $history]}]] {
    if {$height < $min_channel} {
        error [format "Bands: the %s band is %.1f um, under %.0f um" $name $height $min_channel]
    }
}

# Macros: west flush with the west edge, east flush with the east edge
set east_x [snap_down [expr {$core_x2 - [macro_width $ks1]}] $core_x1 $site_width]
set west [list $ks0 MX $ks0_y $ring MX $ring_y $ks2 R0 $ks2_y]
set east [list $ks1 MX $ks1_y $history MX $history_y $holdover R0 $holdover_y]
foreach {inst orient y} $west {
    place_macro -macro_name [$inst getName] -location [list $core_x1 $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
foreach {inst orient y} $east {
    set x [snap_down [expr {$core_x2 - [macro_width $inst]}] $core_x1 $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Band of each unit, as rectangles in microns
set link_top [expr {$core_y1 + $link_depth}]
set keepout_top [expr {$core_y1 + $keepout_height}]
set bands [dict create \
    link      [list [list $pocket_x $core_y1 $x_west $link_top]] \
    lane0     [list [list $lane_pocket_x $link_top $x_west $keepout_top] [list $core_x1 $keepout_top $x_west $ring_y]] \
    front     [list [list $core_x1 $ring_y $x_west $front_top]] \
    lane2     [list [list $core_x1 $front_top $x_west $core_y2]] \
    lane1     [list [list $x_east $core_y1 $core_x2 $history_y]] \
    filter    [list [list $x_east $history_y $core_x2 $filter_top]] \
    registers [list [list $x_west $core_y1 $x_east $core_y2]]]

# No band covers a macro. Global placement lets cells overlap a macro inside a region, and
# legalisation then moved them off its far edge: in trial f5c 1,653 of the filter's cells sat
# in the rows under the history macro, with their nets across it, and the rows under the
# holdover log were crowded. Each band's rectangles are cut round the macros.
proc cut_rect {rect box} {
    lassign $rect x1 y1 x2 y2
    lassign $box mx1 my1 mx2 my2
    if {$mx1 >= $x2 || $mx2 <= $x1 || $my1 >= $y2 || $my2 <= $y1} {
        return [list $rect]
    }
    set pieces {}
    if {$mx1 > $x1} { lappend pieces [list $x1 $y1 $mx1 $y2] }
    if {$mx2 < $x2} { lappend pieces [list $mx2 $y1 $x2 $y2] }
    set cx1 [expr {max($x1, $mx1)}]
    set cx2 [expr {min($x2, $mx2)}]
    if {$my1 > $y1} { lappend pieces [list $cx1 $y1 $cx2 $my1] }
    if {$my2 < $y2} { lappend pieces [list $cx1 $my2 $cx2 $y2] }
    # Slivers under 5 um (the macros stand 0.3 um short of the core edge) hold no cell
    set kept {}
    foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        if {$px2 - $px1 >= 5.0 && $py2 - $py1 >= 5.0} {
            lappend kept $piece
        }
    }
    return $kept
}
set macro_boxes {}
foreach {inst orient y} [concat $west $east] {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
dict for {unit rects} $bands {
    foreach box $macro_boxes {
        set cut {}
        foreach rect $rects {
            lappend cut {*}[cut_rect $rect $box]
        }
        set rects $cut
    }
    dict set bands $unit $rects
}

# The bands stay on the block as properties; global placement takes them as regions
# (flow/place_bands.tcl), and the plan check holds the placed units to them.
puts [format "Bands: split at x %.2f and %.2f um, %.3f of each band's free room in cells" $x_west $x_east $density]
dict for {unit rects} $bands {
    odb::dbStringProperty_create $block "arran_band_$unit" $rects
    set room 0.0
    foreach rect $rects {
        lassign $rect left bottom right top
        set room [expr {$room + ($right - $left) * ($top - $bottom)}]
    }
    puts [format "Band %-9s %6d cells, %8.0f um2 in %8.0f um2 beside its macros" $unit \
        [llength [dict get $unit_cells $unit]] $area($unit) $room]
}

# Legality: inside the core, clear of the keep-out and of each other, pins on the planned edge
set keepout_x2 [expr {[$core xMin] + round(380.0 * $dbu)}]
set keepout_y2 [expr {[$core yMin] + round($keepout_height * $dbu)}]
set placed {}
foreach {inst orient y} [concat $west $east] {
    lappend placed $inst
}
foreach inst $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "Macro $name lies outside the core"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        error "Macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < $keepout_x2 && [$box yMin] < $keepout_y2} {
        error "Macro $name enters the key-fuse keep-out"
    }
    foreach other $placed {
        if {$other ne $inst} {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "Macros $name and [$other getName] overlap"
            }
        }
    }

    # Signal pins must lie on the edge that the orientation should face
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lappend pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins_up [expr {[tcl::mathfunc::min {*}$pin_y] > $middle}]
    set pins_down [expr {[tcl::mathfunc::max {*}$pin_y] < $middle}]
    set orient [$inst getOrient]
    if {!(($orient eq "MX" && $pins_up) || ($orient eq "R0" && $pins_down))} {
        error "Macro $name ($orient) does not face its pins to its logic band"
    }
    puts [format "Macro %-50s %s at %.2f %.2f, pins %s" $name $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {$pins_up ? "up" : "down"}]]
}
