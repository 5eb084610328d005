# LEF abstract of the block: the tool's outline and pins, with obstructions drawn for the chip

set database $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)
set target $out/arran_ttr.lef

proc stop {message} {
    puts "write_lef: $message"
    exit 1
}

if {![file exists $database]} {
    stop "missing $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lower {Metal1 Metal2 Metal3 Metal4 Metal5}
set upper {TopMetal1 TopMetal2}

proc microns {value} {
    set text [format "%.3f" [expr {$value / double($::dbu)}]]
    return [string trimright [string trimright $text 0] .]
}

proc rect_line {box} {
    lassign $box x1 y1 x2 y2
    return "      RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Key-fuse keep-out, as the floorplan made it: a hard placement blockage, and a routing
# obstruction on each of Metal1 to Metal5 over it and the margin strips beside it
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepouts] != 1} {
    stop "[llength $keepouts] hard placement blockages, expected the keep-out alone"
}
# The floorplan's routing obstructions run from the die's south-west corner to the keep-out's
# far corner, so that the margin strips beside it stay empty too (flow/floorplan.tcl)
lassign [lindex $keepouts 0] keep_x1 keep_y1 keep_x2 keep_y2
set keepout [list [$die xMin] [$die yMin] $keep_x2 $keep_y2]
foreach layer $lower {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer &&
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
            set found 1
        }
    }
    if {!$found} {
        stop "no $layer obstruction over the keep-out [lmap value $keepout {microns $value}]"
    }
}
puts "keep-out [join [lmap value $keepout {microns $value}] { }] um, blocked on [join $lower {, }]"

# Grid shapes on the top metals, less the supply pins themselves
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set grid [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $upper} continue
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            if {[list $layer {*}$box] in $pin_boxes} continue
            dict lappend grid $layer $box
        }
    }
}

# Touching pieces of one strap joined into one rectangle
proc merge {boxes} {
    set merged {}
    foreach box [lsort -index 1 -integer [lsort -index 0 -integer $boxes]] {
        lassign $box x1 y1 x2 y2
        set joined 0
        for {set index 0} {$index < [llength $merged]} {incr index} {
            lassign [lindex $merged $index] a1 b1 a2 b2
            if {$a1 == $x1 && $a2 == $x2 && $y1 <= $b2 && $y2 >= $b1} {
                lset merged $index [list $a1 [expr {min($b1, $y1)}] $a2 [expr {max($b2, $y2)}]]
                set joined 1
                break
            }
            if {$b1 == $y1 && $b2 == $y2 && $x1 <= $a2 && $x2 >= $a1} {
                lset merged $index [list [expr {min($a1, $x1)}] $b1 [expr {max($a2, $x2)}] $b2]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend merged $box
        }
    }
    return $merged
}

# The tool's abstract gives the outline, the pins and the layers the block occupies
file mkdir $out/check
set tool_lef $out/check/arran_ttr_tool.lef
write_abstract_lef -bloat_occupied_layers $tool_lef
set stream [open $tool_lef]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND arran_ttr" $text]
if {$start < 0 || $end < 0} {
    stop "no obstruction section in $tool_lef"
}
set occupied [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]]
set occupied [lmap {match layer} $occupied {set layer}]
foreach layer $occupied {
    if {$layer ni [concat $lower $upper]} {
        stop "the block occupies $layer, which has no obstruction rule here"
    }
}

# The block's outline less some holes, as rectangles: slabs between the holes' x edges, and
# neighbouring slabs with the same free spans joined
proc subtract {outline holes} {
    lassign $outline left bottom right top
    set xs [list $left $right]
    foreach hole $holes {
        lappend xs [lindex $hole 0] [lindex $hole 2]
    }
    set xs [lsort -integer -unique $xs]
    set slabs {}
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole a1 b1 a2 b2
            if {$a1 <= $x1 && $a2 >= $x2} {
                lappend spans [list $b1 $b2]
            }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span b1 b2
            if {$b1 > $y} {
                lappend free [list $y $b1]
            }
            set y [expr {max($y, $b2)}]
        }
        if {$y < $top} {
            lappend free [list $y $top]
        }
        set previous [lindex $slabs end]
        if {$previous ne "" && [lindex $previous 2] eq $free} {
            lset slabs end 1 $x2
        } else {
            lappend slabs [list $x1 $x2 $free]
        }
    }
    set boxes {}
    foreach slab $slabs {
        lassign $slab x1 x2 free
        foreach span $free {
            lappend boxes [list $x1 [lindex $span 0] $x2 [lindex $span 1]]
        }
    }
    return $boxes
}

# Metal1 to Metal5 over the whole block except the keep-out and a clearance of the layer's
# minimum spacing round each signal pin on the pin's layer: the chip's router finds no access to a
# pin under an obstruction, and the block keeps its other metal that far from the pin anyway. The top metals are obstructed where the grid runs, over the keep-out
# too. The chip places the key-fuse bank in the keep-out and may route there on Metal1 to Metal5,
# which the block leaves empty.
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set clearances [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            dict lappend clearances [$layer getName] [list \
                [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
                [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
        }
    }
}
dict for {layer boxes} $clearances {
    if {$layer ni $lower} {
        stop "signal pins on $layer, which has no obstruction rule here"
    }
}
set obstructions [list "  OBS"]
foreach layer $lower {
    if {$layer ni $occupied} continue
    set holes [list $keepout]
    if {[dict exists $clearances $layer]} {
        lappend holes {*}[dict get $clearances $layer]
    }
    lappend obstructions "    LAYER $layer ;"
    foreach box [subtract $outline $holes] {
        lappend obstructions [rect_line $box]
    }
}
foreach layer $upper {
    if {![dict exists $grid $layer]} continue
    lappend obstructions "    LAYER $layer ;"
    foreach box [merge [dict get $grid $layer]] {
        lappend obstructions [rect_line $box]
    }
}
lappend obstructions "  END"

set head [string range $text 0 $start]
set stream [open $target w]
puts $stream "# arran_ttr abstract. Generated by scripts/write_lef.tcl from $database. Do not edit."
puts -nonewline $stream $head
puts $stream [join $obstructions "\n"]
puts -nonewline $stream [string range $text [expr {$end + 1}] end]
close $stream
set counts {}
foreach layer $upper {
    if {[dict exists $grid $layer]} {
        lappend counts "[llength [merge [dict get $grid $layer]]] on $layer"
    }
}
puts "write_lef: $target, [llength [$block getBTerms]] pins, grid obstructions [join [expr {[llength $counts] ? $counts : {none}}] {, }]"
