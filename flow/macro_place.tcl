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

# Column stacks from the bottom: macro, orientation, then the band above it. At three lanes
# KS3 and lane 3 are dropped, and the band above HOLD reaches the north edge.
set ks0 $keystream(0)
set ks1 $keystream(1)
set ks2 $keystream(2)
set ks3 [expr {[info exists keystream(3)] ? $keystream(3) : ""}]
set east_free [expr {$core_y2 - $core_y1 - [macro_height $ks1] - [macro_height $history] - [macro_height $holdover]}]
if {$ks3 ne ""} {
    set east_free [expr {$east_free - [macro_height $ks3]}]
}
set lane_band [expr {$east_free / 3.0}]
set west_free [expr {$core_y2 - $core_y1 - $keepout_height - [macro_height $ks0] \
    - [macro_height $ring] - [macro_height $ks2]}]
set reader_band [expr {$west_free - $lane_band}]
if {$lane_band < $min_channel || $reader_band < $min_channel} {
    error [format "Bands too short: lanes %.1f um, packer and reader %.1f um" $lane_band $reader_band]
}

set west [list \
    $ks0 MX $lane_band \
    [lindex $ring 0] MX $reader_band \
    $ks2 R0 0]
set east [list \
    $ks1 MX $lane_band \
    [lindex $history 0] MX $lane_band \
    [lindex $holdover 0] R0 $lane_band]
if {$ks3 ne ""} {
    lappend east $ks3 R0 0
}

# West column from the keep-out up, flush with the west edge, KS2 flush with the north edge
set y [expr {$core_y1 + $keepout_height}]
foreach {inst orient band} $west {
    set y [snap_up $y $core_y1 $row_height]
    if {$inst eq $ks2} {
        set y [snap_down [expr {$core_y2 - [macro_height $inst]}] $core_y1 $row_height]
    }
    place_macro -macro_name [$inst getName] -location [list $core_x1 $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [macro_height $inst] + $band}]
}

# East column from the south edge up, flush with the east edge, KS3 flush with the north edge
set y $core_y1
foreach {inst orient band} $east {
    set y [snap_up $y $core_y1 $row_height]
    if {$inst eq $ks3} {
        set y [snap_down [expr {$core_y2 - [macro_height $inst]}] $core_y1 $row_height]
    }
    set x [snap_down [expr {$core_x2 - [macro_width $inst]}] $core_x1 $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [macro_height $inst] + $band}]
}

# Legality: inside the core, clear of the keep-out and of each other, pins on the planned edge
set keepout_x2 [expr {[$core xMin] + round(380.0 * $dbu)}]
set keepout_y2 [expr {[$core yMin] + round($keepout_height * $dbu)}]
set placed {}
foreach {inst orient band} [concat $west $east] {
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
