# TopMetal2 spacing beside wide lines (the kit's TM2.bR), on supply wires and pins

set database $::env(CHECK_DB)
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
if {$layer eq "NULL"} {
    puts "check_tm2_spacing: no TopMetal2 layer"
    exit 1
}

# Every TopMetal2 rectangle: supply wires and block pins
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $shapes] == 0} {
    puts "check_tm2_spacing: no TopMetal2 shapes in $database"
    exit 1
}

# A pair is judged where one line is wider than 5 um and they run side by side for over 50 um
set wide [expr {round(5.0 * $dbu)}]
set run_limit [expr {round(50.0 * $dbu)}]
set space_limit [expr {round(5.0 * $dbu)}]
set misses 0
set pairs 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax1 ay1 ax2 ay2
    set width_a [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] net_b bx1 by1 bx2 by2
        set width_b [expr {min($bx2 - $bx1, $by2 - $by1)}]
        if {max($width_a, $width_b) <= $wide} continue
        set x_overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set y_overlap [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set gap -1
        if {$x_overlap > $run_limit && $y_overlap < 0} {
            set gap [expr {-$y_overlap}]
        } elseif {$y_overlap > $run_limit && $x_overlap < 0} {
            set gap [expr {-$x_overlap}]
        }
        if {$gap < 0} continue
        incr pairs
        if {$gap < $space_limit} {
            incr misses
            puts [format "FAIL %s and %s are %.2f um apart over a run of %.1f um" $net_a $net_b \
                [expr {$gap / double($dbu)}] [expr {max($x_overlap, $y_overlap) / double($dbu)}]]
        }
    }
}

puts [format "check_tm2_spacing: %d TopMetal2 shapes, %d pairs beside a wide line, %d misses" $count $pairs $misses]
if {$misses > 0} {
    exit 1
}
