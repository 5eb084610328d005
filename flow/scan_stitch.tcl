# Scan chains by clock domain and placement, with lockup latches between trees

set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
    set start $net
    while {1} {
        if {[dict exists $::scan_clock_roots $net]} {
            set root [dict get $::scan_clock_roots $net]
            break
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "Clock net [$net getName] has no driver"
        }
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            error "Clock net [$net getName] is driven by [$driver getName], which is no gate or buffer"
        }
        set net $next
    }
    dict set ::scan_clock_roots $start $root
    return $root
}

# Scan flops by domain, each synchroniser one unit in stage order
set ::scan_clock_roots [dict create]
set stage_pattern {^(.*)\.(stage1|stage2|q)((?:\\\[[0-9]+\\\])?)\$[^.]*$}
set flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    dict set flops $name $inst
    if {[regexp $stage_pattern $name -> prefix stage index] && $stage eq "stage1"} {
        lappend first_stages $inst
    }
}
set in_unit [dict create]
set units [dict create]
set unit_list {}
foreach inst $first_stages {
    set prefix [lindex [regexp -inline $stage_pattern [$inst getName]] 1]
    set last ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        set other [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $flops [$other getName]]
            && [string first "$prefix." [$other getName]] == 0} {
            set last $other
        }
    }
    if {$last eq ""} {
        error "Synchroniser stage [$inst getName] drives no second stage"
    }
    dict set in_unit [$inst getName] 1
    dict set in_unit [$last getName] 1
    lappend unit_list [list $inst $last]
}
dict for {name inst} $flops {
    if {![dict exists $in_unit $name]} {
        lappend unit_list [list $inst]
    }
}
foreach unit $unit_list {
    set inst [lindex $unit 0]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    foreach other $unit {
        if {[clock_root [[$other findITerm CLK] getNet]] ne $domain} {
            error "Synchroniser [$inst getName] spans two clock trees"
        }
    }
    dict lappend units $domain $unit
}
puts "Scan flops: [dict size $flops], synchronisers: [llength $first_stages]"
dict for {domain list} $units {
    set count 0
    foreach unit $list {
        incr count [llength $unit]
    }
    puts "  $domain: $count flops in [llength $list] units"
}

# Placement order in 30 um strips, alternating direction
proc serpentine {list} {
    set strip [expr {round(30.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach unit $list {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Cut a unit list into pieces near the given lengths, never inside a unit
proc cut_units {list lengths} {
    set pieces {}
    set piece {}
    set index 0
    set goal [lindex $lengths 0]
    set taken 0
    foreach unit $list {
        if {$taken >= $goal && $index < [llength $lengths] - 1} {
            lappend pieces $piece
            set piece {}
            incr index
            incr goal [lindex $lengths $index]
        }
        lappend piece $unit
        incr taken [llength $unit]
    }
    lappend pieces $piece
    while {[llength $pieces] < [llength $lengths]} {
        lappend pieces {}
    }
    return $pieces
}

proc flop_count {list} {
    set count 0
    foreach unit $list {
        incr count [llength $unit]
    }
    return $count
}

# Every chain starts and ends in the bus_clk tree, under the north edge beside the scan ports,
# so that the ports meet the host interface's budget. The other trees fill the middle.
set chains 8
set bus_units [serpentine [dict get $units bus_clk]]
set bus_count [flop_count $bus_units]
set bus_lengths {}
for {set piece 0} {$piece < 2 * $chains} {incr piece} {
    lappend bus_lengths [expr {($bus_count * ($piece + 1)) / (2 * $chains) - ($bus_count * $piece) / (2 * $chains)}]
}
set bus_pieces [cut_units $bus_units $bus_lengths]

set middle {}
foreach domain {smp_clk sec_clk core_clk} {
    lappend middle {*}[serpentine [dict get $units $domain]]
}
set total [dict size $flops]
set middle_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
    incr length -[flop_count [lindex $bus_pieces [expr {2 * $chain}]]]
    incr length -[flop_count [lindex $bus_pieces [expr {2 * $chain + 1}]]]
    lappend middle_lengths $length
}
set middle_pieces [cut_units $middle $middle_lengths]

# Cells for the chains
set buffer_master [$db findMaster sg13g2_buf_2]

proc place_near {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A scan port's buffer stands at the port, so the port sees one small input and the long wire to
# the chain is driven from inside. Placed by the first or last flop instead, the buffers left
# 690 to 1,080 um of wire on the scan_in pins of run F2, and the block's Liberty view missed their
# hold times by up to 95 ps.
proc place_at_port {inst port} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc lockup_latch {chain hop from} {
    set block [ord::get_db_block]
    set name "scan_lockup_${chain}_${hop}"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
    set high [odb::dbNet_create $block "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [[$from findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    place_near $latch $from
    place_near $tie $from
    return $output
}

# Stitch: scan input buffer, flops in order, a latch at each change of tree, scan output buffer
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [concat [lindex $bus_pieces [expr {2 * $chain}]] [lindex $middle_pieces $chain] \
        [lindex $bus_pieces [expr {2 * $chain + 1}]]]
    set flop_order [concat {*}$order]

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
    [$input_buffer findITerm A] connect [$input_port getNet]
    set shift_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$input_buffer findITerm X] connect $shift_net
    place_at_port $input_buffer $input_port

    set previous ""
    set hop 0
    foreach inst $flop_order {
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && [clock_root [[$previous findITerm CLK] getNet]] ne $domain} {
            set shift_net [lockup_latch $chain $hop $previous]
            incr hop
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $shift_net
        set shift_net [[$inst findITerm Q] getNet]
        set previous $inst
    }
    incr lockups $hop

    # The scan output was tied low until now
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output_port getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $tie
        }
    }
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    [$output_buffer findITerm A] connect $shift_net
    [$output_buffer findITerm X] connect $port_net
    place_at_port $output_buffer $output_port

    lappend lengths [llength $flop_order]
    puts "Chain $chain: [llength $flop_order] flops, $hop lockup latches"
}
puts "Scan chains: $chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

# Scan enable and test mode fan out to every flop and clock gate. The SDC holds both constant,
# and the resizer leaves a constant net unbuffered, so the hold is lifted while it repairs.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legal places for the new cells
detailed_placement
