# ECO stage: timing and electrical repair on the routed layout, then routing of the changed nets
#
# The flow's repairs work on estimates. On run F2 the worst setup path was a small gate driving a
# 355 fF net round the holdover log, which only the extracted layout showed. This stage reads the
# routed layout's extracted parasitics (flow/eco_extract.tcl), scales the capacitance per corner as
# the sign-off parasitics do, repairs slew, capacitance, setup and hold on them, and routes again
# only the nets whose pins changed or moved. Input: ARRAN_ECO_INPUT (routed and filled:
# 5_3_fillcell.odb, or the first round's 5_4_eco.odb); output: ARRAN_ECO_OUTPUT. With
# ARRAN_ECO_REPORT set it only reports ARRAN_ECO_REPORT's database on its extracted parasitics,
# as the stage's check after repair.

# The finishing round's procedures, for ::arran_eco_remake below
source $::env(ARRAN_FLOW)/eco_lib.tcl
set report_only [expr {[info exists ::env(ARRAN_ECO_REPORT)] && $::env(ARRAN_ECO_REPORT) ne ""}]
read_db [expr {$report_only ? $::env(ARRAN_ECO_REPORT) : $::env(ARRAN_ECO_INPUT)}]

# The SDC loads every port, and a load on the grid's supply ports crashes the timer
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
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
if {![info exists ::arran_cap_scale]} {
    error "ECO: the layer parasitics file sets no per-corner capacitance factors"
}

# Parasitics of the routed layout from flow/eco_extract.tcl's session (ARRAN_EXTRACT_SPEF), read
# at each corner with that corner's capacitance factor. Nets that repair changes take the layer
# estimates.
proc ::arran_read_spef {raw} {
    if {![file exists $raw]} {
        error "ECO: missing $raw"
    }
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        if {![dict exists $::arran_cap_scale $corner]} {
            error "ECO: no capacitance factor for corner $corner"
        }
        set scale [dict get $::arran_cap_scale $corner]
        set scaled [file rootname $raw]_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled} found] || $found != 1} {
            error "ECO: $raw has no '*C_UNIT 1 PF' line to scale"
        }
        read_spef -corner $corner $scaled
    }
}
proc ::arran_report {title} {
    puts "ECO: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
    }
}
# Fillers go before the parasitics are read: removing them afterwards leaves the estimator with
# invalid parasitics (the fillers' supply pins), and repair_design then stops on EST-0104
# (inconsistent parasitics state) unless an insert_buffer has updated them first, as the clock
# leaf split did in the first round on F8
if {!$report_only} {
    remove_fillers
}
::arran_read_spef $::env(ARRAN_EXTRACT_SPEF)
if {$report_only} {
    ::arran_report "routed layout after repair"
    exit
}
::arran_report "routed layout before repair"

# Each instance's master and place, and each net's pins with theirs, to find what repair touches
proc ::arran_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $cells
}
proc ::arran_nets {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Repair is kept away from the history macro's row and its inner end. On F8 this stage's detailed
# routing left 316 markers after pass 10, 311 of them within 60 um of the history macro's west
# end, and 77 of the 109 nets in the markers after pass 5 had pins on both sides of that
# macro's row, so they go round its end, where the routing is full. Every repaired net that
# passes there is routed again through that corner. With every macro row kept (7fe4760) the
# markers fell to 37 after pass 4, all within x 1,200 to 1,260 um just north-west of that
# corner, on new nets whose pins lay outside the kept 60 um, and hold repair stopped at
# -0.109 ns on a register-block scan input whose net was kept at the second keystream buffer's
# inner end, where the routing is not full. So only the history macro's row is kept, with a
# margin of 80 um round its inner end (the markers reached 76 um west of it), and a net is kept
# when its pins' box crosses the row or reaches into that end box. The nets are set dont-touch
# for the repair only. The cells are not: with dont-touch cells, pin swaps stopped on ODB-0372
# (an iterm of a dont-touch net disconnected), so setup is repaired by sizing alone.
proc ::arran_keep_from_repair {margin macros} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set reach [expr {round($margin * $dbu)}]
    set rows {}
    set ends {}
    foreach name $macros {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "ECO: no macro $name to keep repair away from"
        }
        set box [$inst getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMax] < $centre} {
            set x1 [$box xMax]
            set x2 [expr {[$box xMax] + $reach}]
        } else {
            set x1 [expr {[$box xMin] - $reach}]
            set x2 [$box xMin]
        }
        lappend ends [list $x1 [expr {[$box yMin] - $reach}] $x2 [expr {[$box yMax] + $reach}]]
    }
    set ::arran_kept_nets {}
    set ::arran_kept_insts {}
    set across 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set box [$net getTermBBox]
        set kept 0
        foreach row $rows {
            lassign $row x1 y1 x2 y2
            if {[$box yMin] < $y1 && [$box yMax] > $y2 && [$box xMax] > $x1 && [$box xMin] < $x2} {
                set kept 1
                incr across
                break
            }
        }
        foreach end $ends {
            if {$kept} break
            lassign $end x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                set kept 1
            }
        }
        if {$kept} {
            lappend ::arran_kept_nets $net
        }
    }
    set at_ends 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach end $ends {
            lassign $end x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                lappend ::arran_kept_insts $inst
                incr at_ends
                break
            }
        }
    }
    foreach inst $::arran_kept_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend ::arran_kept_nets $net
            }
        }
    }
    set ::arran_kept_nets [lsort -unique $::arran_kept_nets]
    foreach net $::arran_kept_nets {
        $net setDoNotTouch 1
    }
    puts "ECO: kept from repair: [llength $::arran_kept_nets] nets ($across across the row of $macros, the rest reaching within ${margin} um of its inner end, or on one of the $at_ends cells there)"
}
proc ::arran_keep_release {} {
    foreach net $::arran_kept_nets {
        $net setDoNotTouch 0
    }
}

::arran_keep_from_repair 80 {u_meas_store.u_history.u_macro}
set nets_before [::arran_nets]
set cells_before [::arran_cells]

# Clock leaves with far registers. Release 1.0 missed the clock slew limit (150 ps at the typical
# corner) at 8 register clock pins on two leaf nets: a filter leaf whose sg13g2_buf_16 drives
# partial_behind[1] 504 um away through six antenna diodes, and a sec_clk leaf of region L0
# whose buffer stands north of the first keystream buffer while its seven registers sit south
# of it, 208 to 243 um away round the macro's east end. Those pins read 184 to 204 ps at the
# slow corner against 144 to 163 ps at the typical one, so a register clock pin over 180 ps
# here (150 ps times 1.2) gets a buffer beside it and its far group, and the buffer's short net
# drives them. A buffer input is not a register clock pin.
proc ::arran_split_clock_leaves {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [get_nets -of_objects $pin]
        dict lappend far [get_full_name $net] $pin
    }
    set count 0
    dict for {name pins} $far {
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set x [expr {$sx / [llength $pins] / $dbu}]
        set y [expr {$sy / [llength $pins] / $dbu}]
        set net [get_nets -of_objects [lindex $pins 0]]
        set db_net [sta::sta_to_db_net $net]
        set touch [$db_net isDoNotTouch]
        $db_net setDoNotTouch 0
        incr count
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name arran_clock_split_$count -net_name arran_clock_split_${count}_net
        $db_net setDoNotTouch $touch
        # With one load pin insert_buffer ignores -net and may name the buffer and net itself
        # (RSZ-0069), so both are read back from the first register's clock pin
        set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        set buffer NULL
        foreach iterm [$new_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell || $new_net eq $db_net} {
            error "ECO: insert_buffer put no $cell before the far registers of $name"
        }
        $new_net setSigType CLOCK
        # Beside the far registers whatever insert_buffer chose; legalisation below moves it to a site
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set at [$buffer getLocation]
        puts [format "ECO: clock leaf %s: %d register clock pins over %.0f ps now driven by %s (net %s) at (%.1f, %.1f) um" \
            $name [llength $pins] [expr {$limit * 1000}] [$buffer getName] [$new_net getName] \
            [expr {[lindex $at 0] / double($dbu)}] [expr {[lindex $at 1] / double($dbu)}]]
    }
    puts "ECO: clock leaves split: $count"
}
::arran_split_clock_leaves 0.180 sg13g2_buf_8

# The keep gives way where repair must act: nets with a slew or capacitance miss, and the nets on
# the paths to the 100 worst endpoints that miss setup. On F8 the filter's worst setup path and
# its slew misses ran on a kept net (_169885_ driving 219.8 fF), which the first round therefore
# left at 3.3 ns.
proc ::arran_release_for_repair {} {
    set release {}
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "ECO: no pin $name from the electrical report"
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
                lappend release [$iterm getNet]
            }
        }
    }
    set electrical [llength [lsort -unique $release]]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path_end points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
                lappend release [$iterm getNet]
            }
        }
    }
    set released 0
    foreach net [lsort -unique $release] {
        if {[$net isDoNotTouch] && $net in $::arran_kept_nets} {
            $net setDoNotTouch 0
            incr released
        }
    }
    puts "ECO: released from the keep for repair: $released of the [llength [lsort -unique $release]] nets with an electrical miss ($electrical) or on a path that misses setup"
}
::arran_release_for_repair

# Slew, capacitance and fanout first, with the flow's margins; then setup by sizing only (the
# moves that build buffer trees from the global routes stopped on a net whose guides reach one of
# its pins, RSZ-0074, on run F1's routed database, and pin swaps disconnect the kept nets'
# pins); then hold.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup" -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 -verbose
::arran_keep_release

# Only new and resized cells move in legalisation: the others are locked for it
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved
set nets_after [::arran_nets]
set changed {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
        continue
    }
    lappend changed $net
    set is_changed($name) 1
}
puts "ECO: nets to route again: [llength $changed]"
set unrouted_before {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend unrouted_before [$net getName]
    }
}

# Global route of the changed nets
#
# global_route -end_incremental deletes the detailed wires of every net that it holds dirty.
# A session open during repair holds dirty each net of every cell that repair tried and undid,
# which on run F2 took the wires of 794 nets whose pins never changed, and detailed routing
# started from 23,051 markers. So the session opens only now, and each changed net is marked
# by taking a pin off and putting it back. A session opened after repair does not route the
# nets that repair made, so those are made again inside it.
#
# A net marked so keeps its old guides. Where repair put a pin outside them, detailed routing
# has to reach it off its guides: in run eco8 a wire buffer placed 200 um from the old guides of
# a net that the functional ECO had routed round the lane 0 keystream buffer was reached across
# that macro on Metal4, and 25 shorts with its supply pins stayed after 16 passes; every other
# pin off its guides in that round was reached with no marker left. So a changed net with a pin whose straight join to its nearest old guide
# crosses a macro is made again and routed whole; the others are marked. In a copy of run eco9's
# round stopped before detailed routing, that net was the only one of the 831 to route with such
# a pin. Making again more nets moved more unchanged nets in global route and left markers in
# the dense ECO logic: all 225 with a pin off their guides (run eco11) moved 637, and 926
# markers stayed after pass 10; the 27 with a pin 10 um or more away (run eco12) moved 144, and
# 76 markers stayed after passes 7 and 8, where run eco8 had only that net's 25.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set block [ord::get_db_block]
set made_again 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
# 1 if a pin of the net, joined straight to the nearest point of its guides, crosses a macro; a
# net with no guide, or with a pin of no location, counts as crossing
proc ::arran_eco_join_crosses_macro {net macro_boxes} {
    set guides [lmap guide [$net getGuides] {$guide getBox}]
    if {[llength $guides] == 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            return 1
        }
        set nearest inf
        foreach box $guides {
            set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
            set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
            set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set join_x $near_x
                set join_y $near_y
            }
        }
        if {$nearest == 0} continue
        set x0 [expr {min($x, $join_x)}]
        set x1 [expr {max($x, $join_x)}]
        set y0 [expr {min($y, $join_y)}]
        set y1 [expr {max($y, $join_y)}]
        foreach macro $macro_boxes {
            if {$x1 > [$macro xMin] && $x0 < [$macro xMax] && $y1 > [$macro yMin] && $y0 < [$macro yMax]} {
                return 1
            }
        }
    }
    return 0
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set name [$net getName]
    set iterms [$net getITerms]
    # A net with a routing rule (clock) keeps its rule only if it is not made again, and
    # destroying a net destroys its ports (run eco10 stopped on GRT-0042 at a freed port), so
    # those are marked as before
    set keep [expr {[$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0}]
    if {[dict exists $nets_before $name] && ($keep || ![::arran_eco_join_crosses_macro $net $macro_boxes])} {
        foreach iterm [lrange $iterms 0 0] {
            $iterm disconnect
            $iterm connect $net
        }
        continue
    }
    if {[dict exists $nets_before $name]} {
        ::arran_eco_remake $net
        incr made_again
        continue
    }
    set bterms [$net getBTerms]
    set type [$net getSigType]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach bterm $bterms {
        $bterm connect $net
    }
}
puts "ECO: changed nets with a pin joined to their old guides across a macro, made again: $made_again"
global_route -end_incremental -resistance_aware
set changed [lmap name [array names is_changed] {$block findNet $name}]

# Global route also moves a few unchanged nets and deletes their wires (22 long nets driven by
# wire buffers on run F2), so those are routed again with the changed nets
set moved 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set name [$net getName]
    if {$name in $unrouted_before} continue
    if {![info exists is_changed($name)]} {
        lappend changed $net
        incr moved
    }
}
puts "ECO: unchanged nets that global route moved: $moved"
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "ECO: net [$net getName] has lost its wire and has no route guides"
    }
}

# Detailed routing
#
# The router keeps the wires of untouched nets for its first three passes and then works only
# where markers remain. It stops after pass 16 because pass 17 rips up every net of the die.
# Its report every 2 passes shows where markers stay.
proc ::arran_detailed_route {stem} {
    set report $::env(REPORTS_DIR)/$stem.rpt
    detailed_route -output_drc $report -drc_report_iter_step 2 -droute_end_iter 16 -verbose 1
    set stream [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    puts "ECO: detailed routing left $markers markers"
    if {$markers > 0} {
        error "ECO: detailed routing left $markers markers ($report)"
    }
}
set stem [file rootname [file tail $::env(ARRAN_ECO_OUTPUT)]]
::arran_detailed_route ${stem}_drc

# Antenna repair, each round routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    incr rounds
    ::arran_detailed_route ${stem}_drc_antenna$rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]} {
    error "ECO: antenna violations remain after $rounds rounds"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ARRAN_ECO_OUTPUT)
