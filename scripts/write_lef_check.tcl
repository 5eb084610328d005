# The written LEF read back with the kit's technology LEF, and held against the final database

set database $::env(VIEWS_DB)
set lef $::env(VIEWS_LEF)
set out $::env(VIEWS_OUT)
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set label "write_lef_check [file tail $lef]"
set failures {}
set lower {Metal1 Metal2 Metal3 Metal4 Metal5}
set upper {TopMetal1 TopMetal2}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc stop {message} {
    puts "$::label: $message"
    exit 1
}

foreach file [list $database $lef $tech_lef] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}

# Rectangles as {x1 y1 x2 y2} in database units
proc area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set total 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [lindex $xs $i]
        set width [expr {[lindex $xs [expr {$i + 1}]] - $x}]
        set spans {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 <= $x && $x2 > $x} {
                lappend spans [list $y1 $y2]
            }
        }
        set covered 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$reach eq "" || $y1 > $reach} {
                set covered [expr {$covered + $y2 - $y1}]
                set reach $y2
            } elseif {$y2 > $reach} {
                set covered [expr {$covered + $y2 - $reach}]
                set reach $y2
            }
        }
        set total [expr {$total + wide($width) * $covered}]
    }
    return $total
}

proc overlap {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other a1 b1 a2 b2
    return [expr {max(0, min($x2, $a2) - max($x1, $a1)) * max(0, min($y2, $b2) - max($y1, $b1))}]
}

# Database: outline, keep-out, pins and the block's metal
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc microns {value} {
    return [format "%.3f" [expr {$value / double($::dbu)}]]
}

set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keepouts] != 1} {
    stop "[llength $keepouts] hard placement blockages in the database, expected the keep-out alone"
}
set keepout [lindex $keepouts 0]
lassign $keepout x1 y1 x2 y2
if {[expr {$x2 - $x1}] != round(380.0 * $dbu) || [expr {$y2 - $y1}] != round(300.0 * $dbu) ||
    $x1 != [[$block getCoreArea] xMin] || $y1 != [[$block getCoreArea] yMin]} {
    fail "the keep-out is [microns [expr {$x2 - $x1}]] x [microns [expr {$y2 - $y1}]] um at [microns $x1] [microns $y1], not 380 x 300 um at the core's south-west corner"
}
# Its routing extent reaches the die's south-west corner, over the margin strips beside it
# (flow/floorplan.tcl); the block draws nothing there, and the abstract leaves it open
set keepout [list [$die xMin] [$die yMin] $x2 $y2]

set db_pins [dict create]
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set db_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $boxes]]
}

# The block's metal as the tool abstracts it shape by shape, with the keep-out's routing
# obstructions taken out of this session's copy so that only drawn metal is left
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        odb::dbObstruction_destroy $obstruction
    }
}
file mkdir $out/check
set metal_lef $out/check/arran_ttr_metal.lef
set clock_start [clock seconds]
write_abstract_lef -bloat_factor 0 $metal_lef
puts "metal abstract written in [expr {[clock seconds] - $clock_start}] s"

# Millions of shapes: awk keeps the top metals, whatever touches the keep-out, and what lies within
# 2 um of the outline, where the pins and their clearances are
lassign [lmap value $keepout {microns $value}] keep_x1 keep_y1 keep_x2 keep_y2
set kept [exec awk -v x1=$keep_x1 -v y1=$keep_y1 -v x2=$keep_x2 -v y2=$keep_y2 \
    -v width=[microns [$die xMax]] -v height=[microns [$die yMax]] {
    $1 == "LAYER" { layer = $2 }
    $1 == "RECT" && (layer ~ /^TopMetal/ || ($2 < x2 && $4 > x1 && $3 < y2 && $5 > y1) ||
                     $2 < 2 || $3 < 2 || $4 > width - 2 || $5 > height - 2) { print layer, $2, $3, $4, $5 }
} $metal_lef]
file delete $metal_lef
set metal [dict create]
foreach line [split $kept "\n"] {
    lassign $line layer a b c d
    dict lappend metal $layer [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}]
}

# Written LEF, read with the kit's technology into a database of its own
set library_db [odb::dbDatabase_create]
odb::read_lef $library_db $tech_lef
odb::read_lef $library_db $lef
set master ""
foreach library [$library_db getLibs] {
    set found [$library findMaster arran_ttr]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    stop "no macro arran_ttr in $lef"
}

# Outline
lassign [$master getOrigin] origin_x origin_y
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] || $origin_x != 0 || $origin_y != 0} {
    fail "size [microns [$master getWidth]] x [microns [$master getHeight]] um, the die is [microns [$die dx]] x [microns [$die dy]] um"
} else {
    pass "outline [microns [$die dx]] x [microns [$die dy]] um"
}

# Pins: the database's own, each on its planned edge and layer
set sides {
    smp_* west ks_* south sec_clk south sec_rst_n south s_axi_* north irq north scan_* north
    test_mode north core_clk north core_rst_n north bus_clk north bus_rst_n north ts_* east
}
set edge_layers {north Metal2 south Metal2 east Metal3 west Metal3}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
}
set missing [lmap name [dict keys $db_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $db_pins $name] ? [continue] : $name}}]
if {[llength $missing] > 0} {
    fail "[llength $missing] pins of the database are missing, such as [lindex $missing 0]"
}
if {[llength $extra] > 0} {
    fail "[llength $extra] pins are not in the database, such as [lindex $extra 0]"
}
set signal_count 0
set supply_layers {}
dict for {name entry} $lef_pins {
    if {![dict exists $db_pins $name]} continue
    lassign $entry direction use boxes
    if {$entry ne [dict get $db_pins $name]} {
        fail "pin $name differs from the database: $direction $use [lrange $boxes 0 1]"
        continue
    }
    if {$use in {POWER GROUND}} {
        foreach box $boxes {
            lappend supply_layers [lindex $box 0]
        }
        continue
    }
    set side ""
    foreach {pattern planned} $sides {
        if {[string match $pattern $name]} {
            set side $planned
            break
        }
    }
    if {$side eq "" || [llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes[expr {$side eq "" ? " and no planned edge" : ""}]"
        continue
    }
    lassign [lindex $boxes 0] layer x1 y1 x2 y2
    set touches [dict create west [expr {$x1 == [$die xMin]}] east [expr {$x2 == [$die xMax]}] \
        south [expr {$y1 == [$die yMin]}] north [expr {$y2 == [$die yMax]}]]
    if {![dict get $touches $side]} {
        fail "pin $name is not on the $side edge"
    } elseif {$layer ne [dict get $edge_layers $side]} {
        fail "pin $name is on $layer, planned [dict get $edge_layers $side] on the $side edge"
    } elseif {$side eq "south" && $x1 < round(400.0 * $dbu)} {
        fail "pin $name starts at x = [microns $x1] um, west of 400 um"
    } else {
        incr signal_count
    }
}
if {[lsort -unique $supply_layers] ne "TopMetal2"} {
    fail "supply pins on [lsort -unique $supply_layers], not TopMetal2 alone"
}
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $name] || [lindex [dict get $lef_pins $name] 1] ne $use} {
        fail "no $name pin of use $use"
    }
}
pass "$signal_count signal pins on their planned edges and layers, [llength $supply_layers] TopMetal2 supply shapes, all as in the database"

# Obstructions
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [dict keys $obstructions] {
    if {$layer ni [concat $lower $upper]} {
        fail "obstruction on $layer, which the rules do not cover"
    }
}
# Clearance of the layer's minimum spacing round each signal pin on its layer, which the chip's router needs
set clearances [dict create]
set pins_by_layer [dict create]
dict for {name entry} $db_pins {
    if {[lindex $entry 1] in {POWER GROUND}} continue
    foreach box [lindex $entry 2] {
        lassign $box layer x1 y1 x2 y2
        set spacing [[[$block getTech] findLayer $layer] getSpacing]
        dict lappend clearances $layer [list [expr {max([$die xMin], $x1 - $spacing)}] [expr {max([$die yMin], $y1 - $spacing)}] \
            [expr {min([$die xMax], $x2 + $spacing)}] [expr {min([$die yMax], $y2 + $spacing)}]]
        dict lappend pins_by_layer $layer [list $name $x1 $y1 $x2 $y2]
    }
}
foreach layer $lower {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set clear [expr {[dict exists $clearances $layer] ? [dict get $clearances $layer] : {}}]
    set inside 0
    set blocked_pins 0
    foreach box $boxes {
        set inside [expr {$inside + [overlap $box $keepout]}]
        foreach hole $clear {
            if {[overlap $box $hole] > 0} {
                incr blocked_pins
            }
        }
    }
    set expected [expr {[area [list $outline]] - [area [concat [list $keepout] $clear]]}]
    if {$inside > 0} {
        fail "$layer obstruction enters the keep-out"
    } elseif {$blocked_pins > 0} {
        fail "$layer obstructions reach into the clearance of $blocked_pins pins"
    } elseif {[area $boxes] != $expected || [area [concat $boxes [list $outline]]] != [area [list $outline]]} {
        fail "$layer obstructions cover [format %.1f [expr {[area $boxes] / double($dbu * $dbu)}]] um2, not the block less the keep-out and the pin clearances"
    }
    set drawn 0
    foreach box [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}] {
        set drawn [expr {$drawn + [overlap $box $keepout]}]
    }
    if {$drawn > 0} {
        fail "the block draws [format %.2f [expr {$drawn / double($dbu * $dbu)}]] um2 of $layer inside the keep-out"
    }

    # Within a pin's clearance the block's metal must be the pin's own: shapes joined to the pin
    # shape, directly or through each other
    if {![dict exists $pins_by_layer $layer]} continue
    set strays 0
    foreach pin [dict get $pins_by_layer $layer] hole $clear {
        lassign $pin name x1 y1 x2 y2
        set joined [list [list $x1 $y1 $x2 $y2]]
        set open {}
        foreach box [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}] {
            if {[overlap $box $hole] > 0} {
                lappend open $box
            }
        }
        set grown 1
        while {$grown} {
            set grown 0
            set left {}
            foreach box $open {
                lassign $box a1 b1 a2 b2
                set touching 0
                foreach other $joined {
                    lassign $other c1 d1 c2 d2
                    if {$a1 <= $c2 && $a2 >= $c1 && $b1 <= $d2 && $b2 >= $d1} {
                        set touching 1
                        break
                    }
                }
                if {$touching} {
                    lappend joined $box
                    set grown 1
                } else {
                    lappend left $box
                }
            }
            set open $left
        }
        foreach box $open {
            if {$strays < 3} {
                fail "$layer metal at [microns [lindex $box 0]] [microns [lindex $box 1]] lies in the clearance of pin $name, apart from it"
            }
            incr strays
        }
    }
    if {$strays > 0} {
        fail "$strays $layer shapes lie in pin clearances"
    }
}
pass "Metal1 to Metal5 obstructed over the block except the keep-out, where the block draws nothing, and the pins' clearances"
foreach layer $upper {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set pins {}
    dict for {name entry} $lef_pins {
        foreach box [lindex $entry 2] {
            if {[lindex $box 0] eq $layer} {
                lappend pins [lrange $box 1 end]
            }
        }
    }
    set drawn [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}]
    set covered [concat $boxes $pins]
    if {[area [concat $covered $drawn]] != [area $covered]} {
        fail "$layer metal of the block lies outside its obstructions and pins"
    } elseif {[area [concat $covered $drawn]] != [area $drawn]} {
        fail "$layer obstructions reach beyond the block's metal"
    } else {
        set crossing [expr {[area [lmap box $boxes {list [expr {max([lindex $box 0], [lindex $keepout 0])}] \
            [expr {max([lindex $box 1], [lindex $keepout 1])}] [expr {min([lindex $box 2], [lindex $keepout 2])}] \
            [expr {min([lindex $box 3], [lindex $keepout 3])}]}]] > 0}]
        pass "$layer obstructed exactly where the block has metal: [llength $boxes] shapes besides the pins[expr {$crossing ? ", some crossing the keep-out" : ""}]"
    }
}

if {[llength $failures] > 0} {
    stop "[llength $failures] misses"
}
puts "$label: pins, outline and obstructions match [file tail $database]"
