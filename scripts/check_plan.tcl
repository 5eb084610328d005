# Placed arran_ttr against its floorplan and scan plan

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set failures {}
set notes {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

# The chains are stitched ahead of the clock tree, so they are checked on that stage's database
set stage [expr {[info exists ::env(PLAN_STAGE)] ? $::env(PLAN_STAGE) : "3_place"}]
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [expr {[$core xMin] / $dbu}]
set core_y1 [expr {[$core yMin] / $dbu}]
set core_x2 [expr {[$core xMax] / $dbu}]
set core_y2 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# Flow settings
set settings {}
set stream [open flow/config.mk]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream
foreach {name expected} {CORE_UTILIZATION 54 MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fail "flow setting $name is not $expected"
    } else {
        pass "flow setting $name = $expected"
    }
}
set ratio [expr {1.0 / [dict get $settings CORE_ASPECT_RATIO]}]
if {abs($ratio - 1.3) > 0.005} {
    fail "flow setting CORE_ASPECT_RATIO gives $ratio:1, not 1.3:1"
} else {
    pass "flow setting CORE_ASPECT_RATIO gives [format %.3f $ratio]:1"
}

# Outline and starting utilisation: synthesised cells, buffers aside, and macros over the whole core
set outline [expr {$core_width / $core_height}]
if {abs($outline - 1.3) > 0.01} {
    fail [format "core outline %.1f x %.1f um is %.3f:1, not 1.3:1" $core_width $core_height $outline]
} else {
    pass [format "core outline %.1f x %.1f um, %.3f:1" $core_width $core_height $outline]
}
set synth_area 0.0
set buffer_area 0.0
set stream [open $reports/synth_stat.txt]
foreach line [split [read $stream] "\n"] {
    regexp {Chip area for module '\\arran_ttr': ([0-9.]+)} $line -> synth_area
    if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_buf_\d+)\s*$} $line -> count cell]} {
        set master [[ord::get_db] findMaster $cell]
        set buffer_area [expr {$buffer_area + $count * [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
close $stream
if {$synth_area == 0.0} {
    fail "no chip area read from $reports/synth_stat.txt"
}
set utilisation [expr {100.0 * ($synth_area - $buffer_area) / ($core_width * $core_height)}]
if {abs($utilisation - 54.0) > 1.0} {
    fail [format "starting utilisation %.2f%%, not 54%%" $utilisation]
} else {
    pass [format "starting utilisation %.2f%% (%.0f um2 of cells and macros)" $utilisation [expr {$synth_area - $buffer_area}]]
}

# Key-fuse keep-out
set keepout [list [$core xMin] [$core yMin] [expr {[$core xMin] + round(380.0 * $dbu)}] [expr {[$core yMin] + round(300.0 * $dbu)}]]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

proc covers_keepout {box} {
    lassign $::keepout x1 y1 x2 y2
    return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

proc enters_keepout {x1 y1 x2 y2} {
    lassign $::keepout keep_x1 keep_y1 keep_x2 keep_y2
    return [expr {$x1 < $keep_x2 && $x2 > $keep_x1 && $y1 < $keep_y2 && $y2 > $keep_y1}]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers_keepout [$blockage getBBox]] && ![$blockage isSoft]} {
        set placement_blocked 1
    }
}
if {$placement_blocked} {
    pass "placement blockage over the keep-out"
} else {
    fail "no hard placement blockage covers the keep-out"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers_keepout $box]
            && [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin]} {
            set blocked 1
        }
    }
    if {$blocked} {
        pass "routing blockage over the keep-out to the die edges on $layer"
    } else {
        fail "no routing blockage covers the keep-out and its margins to the die edges on $layer"
    }
}
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[enters_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [$inst getName]
    }
}
if {[llength $intruders] > 0} {
    fail "[llength $intruders] instances inside the keep-out, such as [lindex $intruders 0]"
} else {
    pass "no instance inside the keep-out"
}
set supply_metal 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
            if {[enters_keepout [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
                incr supply_metal
            }
        }
    }
}
if {$supply_metal > 0} {
    fail "$supply_metal supply shapes on Metal1 to Metal5 inside the keep-out"
} else {
    pass "no Metal1 to Metal5 supply metal inside the keep-out"
}

# Pin sides
set sides {
    smp_* west
    ks_* south
    sec_clk south
    sec_rst_n south
    s_axi_* north
    irq north
    scan_* north
    test_mode north
    core_clk north
    core_rst_n north
    bus_clk north
    bus_rst_n north
    ts_* east
}
set north_pins {}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern planned} $sides {
        if {[string match $pattern $name]} {
            set side $planned
            break
        }
    }
    if {$side eq ""} {
        fail "port $name has no planned edge"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        fail "port $name is not placed"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distance] 0]
    incr checked
    if {$edge ne $side} {
        fail "port $name is on the $edge edge, planned $side"
        incr misplaced
    } elseif {$side eq "south" && $x / $dbu < 400.0} {
        fail [format "port %s at x = %.1f um, west of 400 um" $name [expr {$x / $dbu}]]
        incr misplaced
    } elseif {$side eq "west" && $y < $keep_y2} {
        fail [format "port %s at y = %.1f um, beside the keep-out" $name [expr {$y / $dbu}]]
        incr misplaced
    }
    if {$edge eq "north"} {
        lappend north_pins [list $x $name]
    }
}
set north_order {}
foreach pin [lsort -real -index 0 $north_pins] {
    lappend north_order [lindex $pin 1]
}
set core_position [lsearch -exact $north_order core_clk]
set bus_position [lsearch -exact $north_order bus_clk]
set between [lrange $north_order [expr {min($core_position, $bus_position) + 1}] [expr {max($core_position, $bus_position) - 1}]]
if {[llength [lsearch -all -inline -not -regexp $between {^(core|bus)_rst_n$}]] > 0} {
    fail "core_clk and bus_clk are not side by side: $between between them"
}
if {$misplaced == 0} {
    pass "$checked ports on their planned edges"
}

# Macros: columns, order from the bottom, orientation and pin edges
set plan {
    {lane[^0-9.]*0\M}  RM_IHPSG13_2P_256x32_c2_bm_bist west 1 MX
    {ring}             RM_IHPSG13_2P_256x32_c2_bm_bist west 2 MX
    {lane[^0-9.]*2\M}  RM_IHPSG13_2P_256x32_c2_bm_bist west 3 R0
    {lane[^0-9.]*1\M}  RM_IHPSG13_2P_256x32_c2_bm_bist east 1 MX
    {hist}             RM_IHPSG13_1P_256x64_c2_bm_bist east 2 MX
    {hold|log}         RM_IHPSG13_1P_256x64_c2_bm_bist east 3 R0
    {lane[^0-9.]*3\M}  RM_IHPSG13_2P_256x32_c2_bm_bist east 4 R0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lanes {}
foreach inst $macros {
    if {[regexp {lane[^0-9.]*([0-9]+)} [$inst getName] -> lane]} {
        lappend lanes $lane
    }
}
set lanes [lsort -integer -unique $lanes]
if {$lanes ni {{0 1 2} {0 1 2 3}}} {
    fail "keystream buffers of lanes $lanes, planned lanes 0 to 2 or 0 to 3"
}
if {[llength $macros] != [llength $lanes] + 3} {
    fail "[llength $macros] macros, planned [expr {[llength $lanes] + 3}] at [llength $lanes] lanes"
}
if {[llength $lanes] == 3} {
    puts "note three lanes: KS3 and lane 3 are dropped from the east column"
    set plan [lrange $plan 0 end-5]
}
set columns [dict create west {} east {}]
foreach {pattern master column position orient} $plan {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match $pattern, planned one"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        fail "macro $name is [$inst getOrient], planned $orient"
    }
    set flush [expr {$column eq "west" ? abs([$box xMin] - [$core xMin]) : abs([$core xMax] - [$box xMax])}]
    if {$flush > round(1.0 * $dbu)} {
        fail "macro $name is not in the $column column"
    }
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
        }
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set facing [expr {[tcl::mathfunc::min {*}$pin_y] > $middle ? "up" : ([tcl::mathfunc::max {*}$pin_y] < $middle ? "down" : "both")}]
    set planned_facing [expr {$orient eq "MX" ? "up" : "down"}]
    if {$facing ne $planned_facing} {
        fail "macro $name has its pins $facing, planned $planned_facing"
    }
    dict lappend columns $column [list $position [$box yMin] [$box yMax] $facing $name]
    pass [format "macro %s %s at %.1f %.1f, pins %s" $name [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $facing]
}
dict for {column stack} $columns {
    set previous {}
    foreach entry [lsort -integer -index 0 $stack] {
        lassign $entry position bottom top facing name
        if {$previous ne ""} {
            lassign $previous previous_position previous_bottom previous_top previous_facing previous_name
            if {$bottom < $previous_top} {
                fail "macro $name is not above $previous_name in the $column column"
            } elseif {$previous_facing eq "up" && $facing eq "down" && ($bottom - $previous_top) / $dbu < 60.0} {
                fail [format "channel between %s and %s is %.1f um, under 60 um" $previous_name $name [expr {($bottom - $previous_top) / $dbu}]]
            }
        } elseif {$column eq "west" && $bottom < $keep_y2} {
            fail "macro $name is not above the keep-out"
        }
        set previous $entry
    }
}

# Units in their bands: at least 95% of each unit's synthesised cell area within 20 um of its
# band, since legalisation and repair move cells a little after the bands have guided global
# placement. Buffers that repair adds along long nets are left out, by their names.
#
# Placement no longer holds the units to their bands (specification, section Bands): the lanes,
# the filter and the register block share 1,500 to 2,600 nets with one another, and held apart
# they doubled the global route's wire and overflowed it. Every unit misses the 95% target, which
# stays in signoff/pending as the row plan_bands and is printed here as a listed miss. Below
# that, each unit must keep what the flow's placement gave it (run F6, "Run F6: placement
# without the bands" in runs/), less 5 points, so that a placement that moves a unit away from
# its macros still fails. A unit that meets 95% fails until its floor is removed.
set band_floors {lane0 47.0 lane1 53.0 lane2 36.5 link 60.8 filter 64.1 registers 11.6 front 23.3}
set listed_misses 0
source [file join [file dirname [info script]] .. flow units.tcl]
set bands [dict create]
foreach {unit patterns} $::arran_units {
    set property [odb::dbStringProperty_find $block "arran_band_$unit"]
    if {$property eq "NULL"} {
        fail "no band for unit $unit on the floorplan"
    } else {
        dict set bands $unit [$property getValue]
    }
}
if {[dict size $bands] == [llength $::arran_units] / 2} {
    set margin 20.0
    dict for {unit insts} [::arran_unit_cells] {
        set inside 0.0
        set total 0.0
        set strays 0
        foreach inst $insts {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(_[0-9]+_|u_.*)$} [$inst getName]]} continue
            set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set total [expr {$total + $area}]
            set found 0
            foreach rect [dict get $bands $unit] {
                lassign $rect left bottom right top
                if {$x >= $left - $margin && $x <= $right + $margin && $y >= $bottom - $margin && $y <= $top + $margin} {
                    set found 1
                    break
                }
            }
            if {$found} {
                set inside [expr {$inside + $area}]
            } else {
                incr strays
            }
        }
        if {$total == 0.0} {
            fail "unit $unit has no cells"
            continue
        }
        set share [expr {100.0 * $inside / $total}]
        if {[dict exists $band_floors $unit]} {
            set floor [dict get $band_floors $unit]
            if {$share >= 95.0} {
                fail [format "unit %s has %.1f%% of its cell area in its band: remove its floor of %.1f%% and the listed miss" $unit $share $floor]
            } elseif {$share < $floor} {
                fail [format "unit %s has %.1f%% of its cell area in its band, under its floor of %.1f%%, %d cells outside" $unit $share $floor $strays]
            } else {
                incr listed_misses
                puts [format "miss unit %s has %.1f%% of its cell area in its band, %d cells outside (listed: plan_bands; floor %.1f%%)" $unit $share $strays $floor]
            }
        } elseif {$share < 95.0} {
            fail [format "unit %s has %.1f%% of its cell area in its band, %d cells outside" $unit $share $strays]
        } else {
            pass [format "unit %s has %.1f%% of its cell area in its band" $unit $share]
        }
    }
}

# Scan chains, once stitched

# A buffer, inverter or delay cell passes a chain or a clock straight through
proc through_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return ""
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return ""
}

# Sequential pins and ports that a net reaches through buffers
proc net_sinks {net} {
    set sinks {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend sinks $port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [through_cell [$iterm getInst]]
        if {$output ne ""} {
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[net_sinks [$output getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set gate_input [$inst findITerm CLK]
            if {$gate_input ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
                set next [$gate_input getNet]
            } elseif {[through_cell $inst] ne ""} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getSigType] in {SIGNAL CLOCK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

set stage_pattern {^(.*)\.(stage1|stage2|q)((?:\\\[[0-9]+\\\])?)\$[^.]*$}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set stitched 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_in*" [$bterm getName]] && [llength [net_sinks [$bterm getNet]]] > 0} {
        set stitched 1
    }
}
if {!$stitched} {
    puts "note scan chains are not stitched yet, chain checks skipped"
} else {
    set chain_faults 0
    proc chain_fault {message} {
        fail $message
        incr ::chain_faults
    }

    # Each chain from its scan input to its scan output
    set on_chain [dict create]
    set lengths {}
    set lockups 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            chain_fault "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set previous ""
        set latch_clock ""
        set length 0
        while {1} {
            set sinks {}
            foreach sink [net_sinks $net] {
                if {[$sink getName] eq "scan_out\[$chain\]"} {
                    lappend sinks $sink
                } elseif {[string match "*dbITerm*" $sink] && [[$sink getMTerm] getName] eq "SCD"} {
                    lappend sinks $sink
                } elseif {[string match "*dbITerm*" $sink] && [[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] getName] eq "sg13g2_dllrq_1"} {
                    lappend sinks $sink
                }
            }
            if {[llength $sinks] != 1} {
                chain_fault "chain $chain forks or breaks after [expr {$previous eq "" ? "its scan input" : [$previous getName]}] ([llength $sinks] next elements)"
                break
            }
            set sink [lindex $sinks 0]
            if {[string match "*dbBTerm*" $sink]} {
                if {$previous ne "" && [regexp $stage_pattern [$previous getName] -> prefix stage] && $stage eq "stage1"} {
                    chain_fault "chain $chain ends on synchroniser first stage [$previous getName]"
                }
                break
            }
            set inst [$sink getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
                incr lockups
                set latch_clock [clock_root [$inst findITerm GATE_N]]
                if {$previous eq "" || $latch_clock ne [clock_root [$previous findITerm CLK]]} {
                    chain_fault "lockup latch [$inst getName] is not clocked by the tree before it"
                }
                if {$previous ne "" && [regexp $stage_pattern [$previous getName] -> prefix stage] && $stage eq "stage1"} {
                    chain_fault "chain $chain hops on synchroniser first stage [$previous getName]"
                }
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {[dict exists $on_chain [$inst getName]]} {
                chain_fault "chain $chain meets [$inst getName] a second time"
                break
            }
            dict set on_chain [$inst getName] $chain
            set root [clock_root [$inst findITerm CLK]]
            if {$previous ne "" && $root ne [clock_root [$previous findITerm CLK]] && $latch_clock eq ""} {
                chain_fault "chain $chain hops from [$previous getName] to [$inst getName] without a lockup latch"
            }
            set latch_clock ""
            set previous $inst
            incr length
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                chain_fault "chain $chain stops at [$inst getName], whose output is unconnected"
                break
            }
        }
        lappend lengths $length
    }
    set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$missing > 0} {
        chain_fault "$missing scan flops are on no chain"
    }
    if {[llength $lengths] == 8} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$longest - $shortest > 2} {
            chain_fault "chain lengths $shortest to $longest are not balanced"
        } else {
            pass "8 chains of $shortest to $longest flops, $lockups lockup latches, every scan flop on one chain"
        }
    }

    # A synchroniser's first stage feeds its own second stage and nothing else
    foreach inst $scan_flops {
        if {![regexp $stage_pattern [$inst getName] -> prefix stage] || $stage ne "stage1"} continue
        foreach sink [net_sinks [[$inst findITerm Q] getNet]] {
            if {[string match "*dbBTerm*" $sink]} {
                chain_fault "synchroniser first stage [$inst getName] drives port [$sink getName]"
            } elseif {[string first "$prefix." [[$sink getInst] getName]] != 0} {
                chain_fault "synchroniser first stage [$inst getName] drives [[$sink getInst] getName]"
            }
        }
    }
    if {$chain_faults == 0} {
        pass "no chain or hop ends on a synchroniser first stage, and a lockup latch at each hop between trees"
    }
}

if {[llength $failures] > 0} {
    puts "check_plan: [llength $failures] misses, $listed_misses listed misses"
    exit 1
}
if {$listed_misses > 0} {
    puts "check_plan: placed design matches the floorplan and scan plan but for $listed_misses listed misses (signoff/pending, plan_bands)"
} else {
    puts "check_plan: placed design matches the floorplan and scan plan"
}
