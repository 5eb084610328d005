# Trees to one insertion delay, port budgets on the built tree, then timing repair

# Propagated clocks, and port budgets from the mean arrival on the built tree. The SDC loads
# every port, and a load on the grid's supply ports crashes the timer, so they are left out.
set ::clock_tree_built 1
rename ::set_load ::arran_set_load
proc ::set_load {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_property $port direction] ni {power ground}} {
            lappend ports $port
        }
    }
    ::arran_set_load {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(ARRAN_SDC)
rename ::set_load {}
rename ::arran_set_load ::set_load
estimate_parasitics -placement

# Earliest and latest rising arrival over a tree's clock pins, from the timer's own report
proc clock_latency {clock corner} {
    set file $::env(REPORTS_DIR)/cts_latency_${clock}_${corner}.rpt
    report_clock_latency -clocks $clock -scenes $corner > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text -> early late]} {
        error "No latency for $clock at $corner in $file"
    }
    return [list $early $late]
}

# Buffers in series between a clock port and its tree
proc delay_root {clock count {cell sg13g2_buf_2}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set port [$block findBTerm $clock]
    set core [$block getCoreArea]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10000)}]
    for {set index 0} {$index < $count} {incr index} {
        set net [$port getNet]
        set suffix 0
        while {[$block findInst "${clock}_root_delay_$suffix"] ne "NULL"} {
            incr suffix
        }
        set name "${clock}_root_delay_$suffix"
        set buffer [odb::dbInst_create $block $master $name]
        set tree [odb::dbNet_create $block "${name}_out"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $tree
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tree
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
}

# The tree builder's H-tree puts no buffer on a branch shorter than CTS_BUF_DISTANCE, so on the
# small trees the first buffer drove every leaf buffer: fanout 32 and 16 in run F1, against the
# kit's limit of 8. Each such tree buffer gets its loads split by place into groups of at most
# eight, each behind a new buffer at the group's centre. The root delay below absorbs the level.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set split 0
    foreach net [$block getNets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![string match "clkbuf_*" [$driver getName]] || [llength $loads] <= $limit} {
            continue
        }
        # Loads in order along the longer side of their box, cut into equal groups
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set keyed {}
        foreach iterm $loads x $xs y $ys {
            lappend keyed [list [expr {$wide ? $x : $y}] [expr {$wide ? $y : $x}] $iterm $x $y]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set groups [expr {([llength $keyed] + $limit - 1) / $limit}]
        set size [expr {([llength $keyed] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {[llength $members] == 0} continue
            set sum_x 0
            set sum_y 0
            foreach member $members {
                incr sum_x [lindex $member 3]
                incr sum_y [lindex $member 4]
            }
            set name "[$driver getName]_split_$group"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block "${name}_out"]
            $branch setSigType CLOCK
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
        }
        puts "Clock buffer [$driver getName]: [llength $loads] loads split into $groups groups"
        incr split
    }
    return $split
}
if {[split_clock_fanout 8] > 0} {
    detailed_placement
    estimate_parasitics -placement
}

# The tree builder hangs some sinks straight on a branch net, hundreds of microns from its
# driver: in run F2 237 clock pins sat over 100 um from their tree buffer, and the worst took
# 277.7 ps of slew at the typical corner against 150 ps. Each such sink moves to the nearest leaf
# buffer under the same branch that has room, or else gets a leaf buffer of its own beside it, so
# it also arrives with its neighbours one level later.
proc is_tree_buffer {inst} {
    return [expr {[string match "clkbuf_*" [$inst getName]] && [[$inst findITerm X] getNet] ne "NULL"}]
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}
proc move_far_sinks {max_distance limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set moved 0
    set added 0
    foreach net [$block getNets] {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![is_tree_buffer [$output getInst]]} continue
        set driver [$output getInst]
        set children {}
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set inst [$iterm getInst]
            if {[string match "clk*" [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
                if {[is_tree_buffer $inst]} {
                    lappend children $inst
                }
            } elseif {[distance $inst $driver] > $max_distance} {
                lappend far $iterm
            }
        }
        if {[llength $children] == 0 || [llength $far] == 0} continue
        foreach iterm $far {
            set inst [$iterm getInst]
            set best ""
            foreach child $children {
                set leaf [[$child findITerm X] getNet]
                if {[llength [$leaf getITerms]] - 1 >= $limit} continue
                if {$best eq "" || [distance $child $inst] < [distance $best $inst]} {
                    set best $child
                }
            }
            if {$best ne "" && [distance $best $inst] <= $max_distance} {
                $iterm disconnect
                $iterm connect [[$best findITerm X] getNet]
                incr moved
                continue
            }
            set suffix 0
            while {[$block findInst "clkbuf_far_$suffix"] ne "NULL"} {
                incr suffix
            }
            set buffer [odb::dbInst_create $block $master "clkbuf_far_$suffix"]
            set leaf [odb::dbNet_create $block "clkbuf_far_${suffix}_out"]
            $leaf setSigType CLOCK
            $iterm disconnect
            $iterm connect $leaf
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    puts "Far clock sinks: $moved moved to a leaf buffer, $added given their own"
    return [expr {$moved + $added}]
}
if {[move_far_sinks 80.0 8] > 0} {
    detailed_placement
    estimate_parasitics -placement
}

# The port's driving cell is weak, and its wire to the tree's first buffers cost 0.4 to 0.6 ns,
# so a strong buffer at each clock port takes that wire over.
set corner [lindex $::env(CORNERS) 0]
set clocks {core_clk bus_clk smp_clk sec_clk}
proc mid_latency {clock corner} {
    lassign [clock_latency $clock $corner] early late
    return [expr {($early + $late) / 2.0}]
}
foreach clock $clocks {
    set before [mid_latency $clock $corner]
    delay_root $clock 1 sg13g2_buf_16
    puts [format "Port buffer on %s: mid-point latency %.3f ns, was %.3f ns" $clock [mid_latency $clock $corner] $before]
}

# The core tree is the deepest, so its mid-point arrival is the insertion target, and the other
# trees get their delay from buffers at the root
set target [mid_latency core_clk $corner]
set steps {}
puts [format "Insertion target %.3f ns at corner %s" $target $corner]
foreach clock [lrange $clocks 1 end] {
    if {$target - [mid_latency $clock $corner] < 0.1} continue
    set first [mid_latency $clock $corner]
    delay_root $clock 1
    set latency [mid_latency $clock $corner]
    set step [expr {$latency - $first}]
    if {$step < 0.03} {
        error [format "A root buffer on %s adds only %.3f ns" $clock $step]
    }
    set count [expr {int(round(($target - $latency) / $step))}]
    if {$count > 0} {
        delay_root $clock $count
    }
    dict set steps $clock $step
}

# The root buffers are inserted on one spot, and legal places spread them along the rows, which
# made bus_clk 0.48 ns later than core_clk in run F1. Each tree is measured again with the
# buffers legal and trimmed a buffer at a time.
proc remove_root {clock} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set iterms [$port_net getITerms]
    set buffer [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match "${clock}_root_delay_*" [$buffer getName]] \
        || [[$buffer getMaster] getName] ne "sg13g2_buf_2"} {
        return 0
    }
    set tree [[$buffer findITerm X] getNet]
    [$buffer findITerm A] disconnect
    foreach iterm [$tree getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tree
    return 1
}
detailed_placement
estimate_parasitics -placement
foreach clock [lrange $clocks 1 end] {
    if {![dict exists $steps $clock]} continue
    set step [dict get $steps $clock]
    for {set round 0} {$round < 6} {incr round} {
        set offset [expr {[mid_latency $clock $corner] - $target}]
        puts [format "Legal root buffers on %s: %.3f ns from the target" $clock $offset]
        if {abs($offset) < $step / 2.0} break
        if {$offset > 0} {
            if {![remove_root $clock]} break
            estimate_parasitics -placement
        } else {
            delay_root $clock 1
            detailed_placement
            estimate_parasitics -placement
        }
    }
}

# Insertion delay and skew of each tree at each corner
foreach corner $::env(CORNERS) {
    foreach clock $clocks {
        lassign [clock_latency $clock $corner] early late
        puts [format "Clock %-8s corner %-5s latency %.3f to %.3f ns, skew %.3f ns" $clock $corner $early $late [expr {$late - $early}]]
    }
}

# Setup and hold at both corners, then legal places and supplies for the new cells. Setup is
# repaired to 0.3 ns above zero, the margin that detailed routing starts from.
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper
detailed_placement
global_connect

# Global routing gives up the tree's non-default rules one net at a time under congestion, with
# thirty more passes after each, so the trunks take the default rule from the start.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
estimate_parasitics -placement
report_wns -max
report_tns -max
report_worst_slack -min
foreach corner $::env(CORNERS) {
    puts "Setup and hold at corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} \
    > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
