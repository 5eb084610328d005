# Clock regions bounded by the macros, ahead of the clock tree (sourced by flow/pre_cts.tcl)
#
# On f6a's routed layout the worst hold paths ran through clock nets that cross a macro: the tree
# builder's buffers stood on both sides of the history macro and were joined across it, and the
# route went round the macro's inner end (delaybuf_43_core_clk to delaybuf_44_core_clk, 144 um
# apart across the macro, 0.41 pF and 0.52 ns at the fast corner). The placement estimates that
# the tree is balanced on draw those nets straight, so the tree stage read hold +0.06 ns and the
# extracted layout -1.14 ns. Here each clock pin is given the region that it lies in: the middle
# column between the two macro columns (with the pockets beside the macros' inner ends), or one
# of the gaps between two macros of a column. Each clock port feeds one buffer for each region,
# placed in the middle column at the region's inner edge, so that the trunk stays in the middle
# column; each clock gate keeps its home region (the one with most of its registers) and gets a
# copy for each other region that its registers lie in, fed from that region. The tree builder
# then builds a tree for each region's net inside its region. Trial f6d (record "Run F6:
# placement without the bands") read hold -0.06 ns in a global route of its tree database, where
# f6a's read -0.55 ns.

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::region_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ::region_left {}
set ::region_right {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $centre_x} {
        lappend ::region_left [list [$box yMin] [$box yMax] [$box xMax]]
    } else {
        lappend ::region_right [list [$box yMin] [$box yMax] [$box xMin]]
    }
}
if {[llength $::region_left] == 0 || [llength $::region_right] == 0} {
    error "Clock regions: no macro column found"
}
set ::region_left [lsort -integer -index 0 $::region_left]
set ::region_right [lsort -integer -index 0 $::region_right]
set ::region_x0 [tcl::mathfunc::max {*}[lmap macro $::region_left {lindex $macro 2}]]
set ::region_x1 [tcl::mathfunc::min {*}[lmap macro $::region_right {lindex $macro 2}]]
puts [format "Clock regions: middle column x %.1f to %.1f um, %d bands west, %d east" \
    [expr {$::region_x0 / 1000.0}] [expr {$::region_x1 / 1000.0}] \
    [expr {[llength $::region_left] + 1}] [expr {[llength $::region_right] + 1}]]

# A point in a side column lies in the gap between two macros, or beside a macro's inner end,
# which counts as the middle column
proc region_of_point {x y} {
    if {$x >= $::region_x0 && $x <= $::region_x1} {
        return M
    }
    set side [expr {$x < $::region_x0 ? "L" : "R"}]
    set macros [expr {$side eq "L" ? $::region_left : $::region_right}]
    set gap 0
    foreach macro $macros {
        if {$y >= [lindex $macro 1]} {
            incr gap
        }
    }
    if {$gap < [llength $macros] && $y >= [lindex [lindex $macros $gap] 0]} {
        return M
    }
    return $side$gap
}
# A gap's rows, from the macro below it to the macro above it
proc region_span {region} {
    lassign $::region_core core_x0 core_y0 core_x1 core_y1
    set macros [expr {[string index $region 0] eq "L" ? $::region_left : $::region_right}]
    set gap [string range $region 1 end]
    set low [expr {$gap == 0 ? $core_y0 : [lindex [lindex $macros [expr {$gap - 1}]] 1]}]
    set high [expr {$gap == [llength $macros] ? $core_y1 : [lindex [lindex $macros $gap] 0]}]
    return [list $low $high]
}
# A clock pin's place; a macro's pin counts 2 um outside the macro's edge that it lies on
proc pin_point {iterm} {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2000 : [$box yMin] - 2000}]
    }
    return [list $x $y]
}
proc is_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}
proc inst_point {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Clock nets: the four ports' nets and every clock gate's output, each with its loads as placed
set clock_nets {}
foreach clock {core_clk bus_clk smp_clk sec_clk} {
    lappend clock_nets [[$block findBTerm $clock] getNet]
}
set gate_list {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gate_list $inst
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
set loads_of [dict create]
foreach net $clock_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    dict set loads_of [$net getName] $loads
}

# A gate's home region holds most of its registers; a load's region is its gate's home region
# when it is a gate, and its place otherwise
set ::gate_home [dict create]
proc load_region {iterm} {
    set inst [$iterm getInst]
    if {[is_gate $inst] && [dict exists $::gate_home [$inst getName]]} {
        return [dict get $::gate_home [$inst getName]]
    }
    return [region_of_point {*}[pin_point $iterm]]
}
foreach gate $gate_list {
    set count [dict create]
    foreach iterm [dict get $loads_of [[[$gate findITerm GCLK] getNet] getName]] {
        dict incr count [region_of_point {*}[pin_point $iterm]]
    }
    set home [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    dict set ::gate_home [$gate getName] $home
}

# The net in a region that carries what a clock net carries, made when first asked for
set ::region_nets [dict create]
set ::region_origin [dict create]
set ::region_buffers {}
set ::region_copies 0
proc feed {net region} {
    while {[dict exists $::region_origin [$net getName]]} {
        set net [dict get $::region_origin [$net getName]]
    }
    set key "[$net getName] $region"
    if {[dict exists $::region_nets $key]} {
        return [dict get $::region_nets $key]
    }
    set block [ord::get_db_block]
    set ports [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $ports] > 0} {
        set name "[[lindex $ports 0] getName]_region_$region"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        set out [odb::dbNet_create $block "${name}_out"]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        lappend ::region_buffers [list $buffer $region]
    } elseif {$driver ne "NULL" && [is_gate [$driver getInst]]} {
        set gate [$driver getInst]
        if {[dict get $::gate_home [$gate getName]] eq $region} {
            set out $net
        } else {
            set name "[$gate getName]_region_$region"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach iterm [$gate getITerms] {
                if {[$iterm isOutputSignal] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    [$copy findITerm CLK] connect [feed [$iterm getNet] $region]
                } else {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            set out [odb::dbNet_create $block "${name}_gclk"]
            $out setSigType CLOCK
            [$copy findITerm GCLK] connect $out
            $copy setLocation {*}[inst_point $gate]
            $copy setPlacementStatus PLACED
            incr ::region_copies
        }
    } else {
        error "Clock regions: [$net getName] is driven by neither a port nor a clock gate"
    }
    dict set ::region_nets $key $out
    if {$out ne $net} {
        dict set ::region_origin [$out getName] $net
    }
    return $out
}

# Every load moves to its region's net; a gate's own clock input comes from its home region
set moved 0
foreach net $clock_nets {
    foreach iterm [dict get $loads_of [$net getName]] {
        set target [feed $net [load_region $iterm]]
        if {$target ne $net} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
}
# A gate's original stays with its home region, whose loads it keeps

# Region buffers stand in the middle column at their region's inner edge, level with their loads
foreach entry $::region_buffers {
    lassign $entry buffer region
    set net [[$buffer findITerm X] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_point $iterm] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        error "Clock regions: [$buffer getName] has no loads"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$region ne "M"} {
        lassign [region_span $region] low high
        if {$high - $low < 20000} {
            error "Clock regions: gap $region is [expr {($high - $low) / 1000.0}] um high"
        }
        set y [expr {min(max($y, $low + 10000), $high - 10000)}]
        set x [expr {[string index $region 0] eq "L" ? $::region_x0 + 4000 : $::region_x1 - 12000}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock region buffer %s: %d loads at (%.1f, %.1f) um" [$buffer getName] $count \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "Clock regions: [llength $::region_buffers] region buffers, $::region_copies gate copies, $moved clock pins moved"
