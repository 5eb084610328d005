# Procedures of the ECO finishing round: reading the routed layout, and routing what changed

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Database and constraints
#
# The SDC loads every port, and a load on the grid's supply ports crashes the timer, so
# set_load skips them while the SDC is read.
proc ::arran_eco_open {db sdc} {
    read_db $db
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
    read_sdc $sdc
    rename ::set_load {}
    rename ::arran_set_load ::set_load
    source $::env(LAYER_PARASITICS_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
    if {![info exists ::arran_cap_scale]} {
        error "ECO: the layer parasitics file sets no per-corner capacitance factors"
    }
}

# Extracted parasitics at each corner with that corner's capacitance factor; nets that the
# round changes take the layer estimates
proc ::arran_eco_parasitics {raw} {
    if {![file exists $raw]} {
        error "ECO: missing $raw"
    }
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        if {![dict exists $::arran_cap_scale $corner]} {
            error "ECO: no capacitance factor for corner $corner"
        }
        set scale [dict get $::arran_cap_scale $corner]
        set scaled [file rootname $raw]_finish_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled} found] || $found != 1} {
            error "ECO: $raw has no '*C_UNIT 1 PF' line to scale"
        }
        read_spef -corner $corner $scaled
    }
}

proc ::arran_eco_summary {title} {
    puts "ECO: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators
}

# Signatures of cells and nets, to find what the round touched
proc ::arran_eco_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $cells
}

proc ::arran_eco_nets {} {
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

# Legalisation that moves only new and resized cells
proc ::arran_eco_legalise {cells_before} {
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
}

proc ::arran_eco_detailed_route {stem {passes 16}} {
    set report $::env(REPORTS_DIR)/$stem.rpt
    detailed_route -output_drc $report -drc_report_iter_step 2 -droute_end_iter $passes -verbose 1
    set stream [open $report]
    set text [read $stream]
    close $stream
    set markers [regexp -all -line {^\s*violation type:} $text]
    puts "ECO: detailed routing left $markers markers"
    return [list $markers $text]
}

# Markers that stay to the last pass get one more try: the signal nets in them lose their wires
# and get new guides, and are routed again. In the finishing round's first run on F8, two shorts
# between an unchanged filter net over the history macro and the macro's VDD pin stayed from
# pass 8 to pass 16.
proc ::arran_eco_route_pass {stem} {
    lassign [::arran_eco_detailed_route $stem] markers text
    if {$markers == 0} {
        return
    }
    ::arran_eco_route_again $stem $markers $text
}
# The signal nets in the markers of a report lose their wires, get new guides and are routed
# again; markers left after that stop the stage
proc ::arran_eco_route_again {stem markers text} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "ECO: no net $name from the router's report"
        }
        if {![$net isSpecial] && $net ni $nets} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        error "ECO: detailed routing left $markers markers on supply nets only ($::env(REPORTS_DIR)/$stem.rpt)"
    }
    set unrouted_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            lappend unrouted_before [$net getName]
        }
    }
    set names [lmap net $nets {$net getName}]
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {$::arran_eco_remake_nets ne "0"} {
            ::arran_eco_remake $net
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -resistance_aware {*}$::arran_eco_global_route_options
    ::arran_eco_allow_congestion
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $unrouted_before} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            error "ECO: net [$net getName] has no wire and no route guides"
        }
    }
    puts "ECO: $markers markers after the last pass; [join $names {, }] routed again"
    lassign [::arran_eco_detailed_route ${stem}_again] markers text
    if {$markers > 0} {
        error "ECO: detailed routing left $markers markers ($::env(REPORTS_DIR)/${stem}_again.rpt)"
    }
}

# Routing of the nets whose pins changed or moved, then antennas, fill and the database
#
# The incremental global route opens only after the edits and marks each changed net by taking
# a pin off and putting it back. Opened earlier, it holds dirty every net that an edit tried and
# undid, and -end_incremental deletes their wires too. Nets made by the edits are made again
# inside the session, which does not route them otherwise.
#
# A net marked by a pin taken off and put back is not routed again either: it keeps its old
# guides, which do not reach a pin that the edits added. The repair rounds add pins beside the
# old ones, and detailed routing reaches them outside the guides. The functional ECO connects
# existing nets to cells across the die, so ::arran_eco_remake_nets picks how a changed net
# is marked: 0 by a pin taken off and put back, 1 by making it again, and "uncovered" by making
# it again only where one of its pins lies outside its old guides. A net made again is routed
# whole by global route and pulls the nets around it into the same channels, so "uncovered"
# makes again only the nets whose old guides cannot serve.
if {![info exists ::arran_eco_remake_nets]} {
    set ::arran_eco_remake_nets 0
}
# Regions whose global-route capacity is lowered, as {x_min y_min x_max y_max} in um, and extra
# options of the incremental global route; the functional ECO sets both (eco/functional.tcl)
if {![info exists ::arran_eco_crowded]} {
    set ::arran_eco_crowded {}
}
if {![info exists ::arran_eco_global_route_options]} {
    set ::arran_eco_global_route_options {}
}
# Global route marks its guides congested, and detailed routing then refuses them, unless it is
# allowed congestion. The option of global_route holds for that call alone, while repair_antennas
# routes its diodes' nets again with the router's own setting, so the setting follows the option.
proc ::arran_eco_allow_congestion {} {
    if {"-allow_congestion" in $::arran_eco_global_route_options} {
        grt::set_allow_congestion 1
    }
}
proc ::arran_eco_uncovered {net} {
    set guides [lmap guide [$net getGuides] {$guide getBox}]
    if {[llength $guides] == 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            return 1
        }
        set inside 0
        foreach box $guides {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 1
        }
    }
    return 0
}
proc ::arran_eco_made_again {net} {
    switch -- $::arran_eco_remake_nets {
        0 { return 0 }
        1 { return 1 }
        uncovered { return [::arran_eco_uncovered $net] }
        default { error "ECO: ::arran_eco_remake_nets is $::arran_eco_remake_nets, not 0, 1 or uncovered" }
    }
}
proc ::arran_eco_remake {net} {
    if {[$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch]} {
        error "ECO: net [$net getName] has a routing rule or is not to be touched and cannot be made again"
    }
    set block [ord::get_db_block]
    set name [$net getName]
    set iterms [$net getITerms]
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
    return $net
}
proc ::arran_eco_route {nets_before output} {
    ::arran_eco_global_route $nets_before
    set stem [file rootname [file tail $output]]
    ::arran_eco_route_pass ${stem}_drc
    ::arran_eco_complete $stem $output
}

# Global route of the changed nets, and of unchanged nets that it moves
proc ::arran_eco_global_route {nets_before} {
    set block [ord::get_db_block]
    set nets_after [::arran_eco_nets]
    set changed {}
    foreach net [$block getNets] {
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
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            lappend unrouted_before [$net getName]
        }
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    foreach box $::arran_eco_crowded {
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set_global_routing_region_adjustment $box -layer $layer -adjustment 0.3
        }
    }
    set made_again 0
    global_route -start_incremental
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set name [$net getName]
        set iterms [$net getITerms]
        if {[dict exists $nets_before $name] && ![::arran_eco_made_again $net]} {
            foreach iterm [lrange $iterms 0 0] {
                $iterm disconnect
                $iterm connect $net
            }
            continue
        }
        ::arran_eco_remake $net
        incr made_again
    }
    puts "ECO: nets made again: $made_again"
    global_route -end_incremental -resistance_aware {*}$::arran_eco_global_route_options
    ::arran_eco_allow_congestion
    set changed [lmap name [array names is_changed] {$block findNet $name}]

    # Unchanged nets whose wires global route deleted go with the changed ones
    set moved 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        set name [$net getName]
        if {$name in $unrouted_before || [info exists is_changed($name)]} continue
        lappend changed $net
        incr moved
    }
    puts "ECO: unchanged nets that global route moved: $moved"
    foreach net $changed {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            error "ECO: net [$net getName] has lost its wire and has no route guides"
        }
    }
}

# Antennas, fill and the database, once detailed routing is clean
proc ::arran_eco_complete {stem output} {
    set rounds 0
    ::arran_eco_allow_congestion
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        incr rounds
        ::arran_eco_route_pass ${stem}_drc_antenna$rounds
    }
    if {[check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]} {
        error "ECO: antenna violations remain after $rounds rounds"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $output
}
