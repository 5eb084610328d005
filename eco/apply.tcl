# Functional ECO edits from eco/cones.py, applied to the open layout database

# Netlist names carry plain brackets, and the database escapes them
proc ::arran_functional_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc ::arran_functional_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [::arran_functional_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc ::arran_functional_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [::arran_functional_name $pin]]
    }
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc ::arran_functional_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::arran_functional_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Wire length between two points when vertical wires cannot cross a macro: the macros' Metal4
# is their supply pins, so a net with pins above and below a macro goes round its nearer end
proc ::arran_functional_detour {a b} {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    foreach box $::arran_functional_macros {
        lassign $box x_min y_min x_max y_max
        if {min($ay, $by) < $y_min && max($ay, $by) > $y_max && min($ax, $bx) < $x_max && max($ax, $bx) > $x_min} {
            set west [expr {max($ax, $bx) - $x_min}]
            set east [expr {$x_max - min($ax, $bx)}]
            incr length [expr {2 * max(0, min($west, $east))}]
        }
    }
    return $length
}

# Nearest row position to a point: lower left corner and orientation
proc ::arran_functional_site {master x y} {
    set width [$master getWidth]
    set best ""
    foreach row $::arran_functional_rows {
        lassign $row row_y x_min x_max site orient
        set left [expr {$x - $width / 2}]
        set outside [expr {max($x_min - $left, $left + $width - $x_max, 0)}]
        set cost [expr {abs($row_y - ($y - [$master getHeight] / 2)) + $outside}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set column [expr {max(0, min(($left - $x_min + $site / 2) / $site, ($x_max - $x_min - $width) / $site))}]
            set best [list $cost [expr {$x_min + $column * $site}] $row_y $orient]
        }
    }
    return [lrange $best 1 end]
}

proc ::arran_functional_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|sdfbb|dl[hl]|s?lgcp|sighold)} [$master getName]]}]
}

proc ::arran_functional_is_tie {inst} {
    return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}

proc ::arran_functional_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A tie cell of its own for each constant load
proc ::arran_functional_tie {value} {
    set block [ord::get_db_block]
    set index [llength $::arran_functional_ties]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_$index"]
    set net [odb::dbNet_create $block "eco_tie_${index}_net"]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend ::arran_functional_ties $tie
    return $net
}

# Cone inputs come from cell pins or new nets. A port's own net takes no new load, so cones.py
# names the output of the port's input buffer instead.
proc ::arran_functional_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [[ord::get_db_block] findNet $name]
        }
        pin {
            set net [[::arran_functional_iterm [::arran_functional_inst $name] $pin] getNet]
        }
        tie {
            return [::arran_functional_tie $name]
        }
        default {
            error "ECO: cannot connect to $reference"
        }
    }
    if {$net eq "NULL"} {
        error "ECO: no net for $reference"
    }
    return $net
}

# Row and site nearest to a point, as a start for legalisation
proc ::arran_functional_place {inst x y} {
    lassign [::arran_functional_site [$inst getMaster] $x $y] place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
}

# Nearest register of a list, leaving some out
proc ::arran_functional_nearest {names point excluded} {
    set best ""
    set best_distance 0
    foreach name $names {
        set inst [::arran_functional_inst $name]
        if {[dict exists $excluded [$inst getName]]} continue
        set distance [::arran_functional_distance [::arran_functional_centre $inst] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no register left to choose from"
    }
    return $best
}

# A new flop goes into the chain just ahead of another
proc ::arran_functional_insert {inst next} {
    set scan_data [$next findITerm SCD]
    set feed [$scan_data getNet]
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
        $enable connect [[$next findITerm SCE] getNet]
    }
    $scan_data disconnect
    [$inst findITerm SCD] connect $feed
    $scan_data connect [[$inst findITerm Q] getNet]
}

# The next scan element after a net: a scan input, a lockup latch or a scan output, reached
# directly or through buffers and delay cells
proc ::arran_functional_scan_next {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 8 && [llength $queue] > 0} {incr depth} {
        set next_queue {}
        foreach current $queue {
            foreach port [$current getBTerms] {
                if {[string match "scan_out*" [$port getName]]} {
                    return [list port $port]
                }
            }
            foreach iterm [::arran_functional_loads $current] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                }
                if {$pin eq "D" && [string match "scan_lockup_*" [$inst getName]]} {
                    return [list latch $inst]
                }
                if {[::arran_functional_sequential $inst]} continue
                set inputs 0
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other getSigType] in {POWER GROUND}} continue
                    if {[$other isOutputSignal]} {
                        set output [$other getNet]
                    } else {
                        incr inputs
                    }
                }
                if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
                    lappend next_queue $output
                }
            }
        }
        set queue $next_queue
    }
    return {}
}

# Chain of every scan flop, walked from the scan inputs
proc ::arran_functional_chains {} {
    set block [ord::get_db_block]
    set chain_of [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
        set net [$port getNet]
        for {set step 0} {$step < 20000} {incr step} {
            lassign [::arran_functional_scan_next $net] kind element
            if {$kind eq "flop"} {
                dict set chain_of [$element getName] $chain
                set net [[$element findITerm Q] getNet]
            } elseif {$kind eq "latch"} {
                set net [[$element findITerm Q] getNet]
            } else {
                break
            }
            if {$net eq "NULL"} break
        }
    }
    return $chain_of
}

proc ::arran_functional_sample {list count} {
    set step [expr {max(1, [llength $list] / $count)}]
    set sampled {}
    for {set index 0} {$index < [llength $list]} {incr index $step} {
        lappend sampled [lindex $list $index]
    }
    return $sampled
}

# A flop leaves its chain: its scan loads move to the net that fed its own scan input
proc ::arran_functional_unlink {inst} {
    set output [[$inst findITerm Q] getNet]
    set scan_data [$inst findITerm SCD]
    set feed [$scan_data getNet]
    foreach iterm [::arran_functional_loads $output] {
        if {[$iterm getInst] ne $inst && [::arran_functional_scan_only $iterm]} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    $scan_data disconnect
}

# Loads that keep a net alive; antenna diodes do not
proc ::arran_functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend loads $iterm
    }
    return $loads
}

# A net without loads loses its driver and diodes, and the driver's inputs are checked in turn.
# Registers, latches, clock gates and macros stay.
proc ::arran_functional_sweep {names} {
    set block [ord::get_db_block]
    while {[llength $names] > 0} {
        set name [lindex $names end]
        set names [lrange $names 0 end-1]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [::arran_functional_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
        set driver [::arran_functional_driver $net]
        if {$driver ne ""} {
            set driver [$driver getInst]
            if {[::arran_functional_sequential $driver]} continue
            set alive 0
            foreach iterm [$driver getITerms] {
                set output [$iterm getNet]
                if {[$iterm isOutputSignal] && $output ne "NULL" && $output ne $net
                    && ([llength [::arran_functional_loads $output]] > 0 || [llength [$output getBTerms]] > 0)} {
                    set alive 1
                }
            }
            if {$alive} continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                dict incr ::arran_functional_swept sg13g2_antennanp
                odb::dbInst_destroy $inst
            }
        }
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
                    lappend names [$input getName]
                }
            }
            dict incr ::arran_functional_swept [[$driver getMaster] getName]
            odb::dbInst_destroy $driver
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# A load of a removed register that only shifts scan data: a scan input, a lockup latch, or a
# buffer or delay cell on the way to one or to a scan output
proc ::arran_functional_scan_only {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match "scan_lockup_*" [$inst getName]]} {
        return 1
    }
    if {[::arran_functional_sequential $inst]} {
        return 0
    }
    set inputs 0
    set output ""
    foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND}} continue
        if {[$other isOutputSignal]} {
            set output [$other getNet]
        } else {
            incr inputs
        }
    }
    if {$inputs != 1 || $output eq "" || $output eq "NULL"} {
        return 0
    }
    foreach port [$output getBTerms] {
        if {![string match "scan_out*" [$port getName]]} {
            return 0
        }
    }
    foreach load [::arran_functional_loads $output] {
        if {![::arran_functional_scan_only $load]} {
            return 0
        }
    }
    return 1
}

proc ::arran_functional_apply {edits} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ::arran_functional_ties {}
    set ::arran_functional_swept [dict create]

    # Edits
    set created {}
    set registers {}
    set pairs {}
    set removed {}
    set renames {}
    set clock_moves {}
    set sets [dict create]
    set touched {}
    set sinks 0
    set stream [open $edits]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} continue
        switch [lindex $line 0] {
            clockset - treeset {
                dict set sets [lindex $line 1] [lindex $line 2]
            }
            register - cell {
                lassign $line kind name master
                set inst [odb::dbInst_create $block [$db findMaster $master] [::arran_functional_name $name]]
                if {$inst eq "NULL"} {
                    error "ECO: cannot create $name ($master)"
                }
                lappend created $inst
                if {$kind eq "register"} {
                    lappend registers [list $inst [lindex $line 3] [lindex $line 4]]
                }
            }
            net {
                if {[odb::dbNet_create $block [lindex $line 1]] eq "NULL"} {
                    error "ECO: cannot create net [lindex $line 1]"
                }
            }
            connect {
                lassign $line - name pin reference
                set iterm [::arran_functional_iterm [::arran_functional_inst $name] $pin]
                set net [::arran_functional_net $reference]
                set previous [$iterm getNet]
                if {$previous ne "NULL"} {
                    lappend touched [$previous getName]
                    $iterm disconnect
                }
                $iterm connect $net
                if {![string match "eco_*" $name]} {
                    incr sinks
                }
            }
            port {
                lassign $line - name reference
                set port [$block findBTerm $name]
                if {$port eq "NULL"} {
                    error "ECO: no port $name"
                }
                set net [::arran_functional_net $reference]
                if {[$port getNet] ne "NULL"} {
                    lappend touched [[$port getNet] getName]
                    $port disconnect
                }
                $port connect $net
                incr sinks
            }
            clock {
                lappend clock_moves [list [::arran_functional_inst [lindex $line 1]] [lindex $line 2]]
            }
            pair {
                lappend pairs [list [::arran_functional_inst [lindex $line 1]] [::arran_functional_inst [lindex $line 2]]]
            }
            remove {
                lappend removed [::arran_functional_inst [lindex $line 1]]
            }
            rename {
                lappend renames [lrange $line 1 2]
            }
            default {
                error "ECO: cannot read edit line: $line"
            }
        }
    }
    close $stream
    puts "ECO: [llength $created] cells and registers created, $sinks sinks connected,\
        [llength $::arran_functional_ties] tie cells"

    # First places: each new cell at the mean of the cells and ports that it connects to,
    # repeated so that chains of new cells settle between their placed ends. Clock, scan and
    # tie pins do not pull.
    set is_new [dict create]
    foreach inst $created {
        dict set is_new [$inst getName] $inst
    }
    set fixed [dict create]
    set linked [dict create]
    foreach inst $created {
        set name [$inst getName]
        dict set fixed $name {}
        dict set linked $name {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other isOutputSignal] == $output} continue
                if {[::arran_functional_is_tie $other_inst]} continue
                if {[dict exists $is_new [$other_inst getName]]} {
                    dict lappend linked $name [$other_inst getName]
                } else {
                    dict lappend fixed $name [::arran_functional_centre $other_inst]
                }
            }
            foreach port [$net getBTerms] {
                dict lappend fixed $name [::arran_functional_centre $port]
            }
        }
    }
    set ::arran_functional_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::arran_functional_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set ::arran_functional_macros {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] isBlock]} {
            set box [$macro getBBox]
            lappend ::arran_functional_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set position [dict create]
    for {set pass 0} {$pass < 30} {incr pass} {
        foreach inst $created {
            set name [$inst getName]
            set points [dict get $fixed $name]
            foreach other [dict get $linked $name] {
                if {[dict exists $position $other]} {
                    lappend points [dict get $position $other]
                }
            }
            if {[llength $points] == 0} continue
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }

    # The mean of points on both sides of a macro can fall on it, and the nearest row is then on
    # either side, so a net goes from the new cell round the macro's end. Each cell takes, of its
    # mean and the points that it connects to, the row position with the shortest wire round
    # the macros.
    set mean $position
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach inst $created {
            set name [$inst getName]
            if {![dict exists $position $name]} continue
            set master [$inst getMaster]
            set points [dict get $fixed $name]
            foreach other [dict get $linked $name] {
                if {[dict exists $position $other]} {
                    lappend points [dict get $position $other]
                }
            }
            set best ""
            foreach candidate [list [dict get $position $name] {*}$points] {
                lassign [::arran_functional_site $master {*}$candidate] site_x site_y
                set site_centre [list [expr {$site_x + [$master getWidth] / 2}] [expr {$site_y + [$master getHeight] / 2}]]
                set cost 0
                foreach point $points {
                    incr cost [::arran_functional_detour $site_centre $point]
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate]
                }
            }
            dict set position $name [lindex $best 1]
        }
    }
    set off_mean 0
    dict for {name point} $position {
        if {$point ne [dict get $mean $name]} {
            incr off_mean
        }
    }
    puts "ECO: $off_mean new cells placed at a pin they connect to rather than at the mean, for a shorter wire round the macros"
    set core [$block getCoreArea]
    set unplaced 0
    foreach inst $created {
        set name [$inst getName]
        if {[dict exists $position $name]} {
            lassign [dict get $position $name] x y
        } else {
            set x [expr {([$core xMin] + [$core xMax]) / 2}]
            set y [expr {([$core yMin] + [$core yMax]) / 2}]
            incr unplaced
        }
        ::arran_functional_place $inst $x $y
    }
    if {$unplaced > 0} {
        puts "ECO: $unplaced new cells connect to nothing placed and start at the core centre"
    }

    # New registers take the clock of the nearest register on the same root and gate. Each goes
    # into the shortest chain that holds its tree, ahead of the nearest register of that tree
    # there, so that the chains stay within two flops of each other as the plan check asks. A
    # synchroniser goes in as a pair, second stage first, so that its stages stay adjacent, and
    # a second stage is never the one followed, since that would split its own pair.
    set excluded [dict create]
    foreach inst $removed {
        dict set excluded [$inst getName] 1
    }
    set partner [dict create]
    set first_stage [dict create]
    foreach pair $pairs {
        lassign $pair first second
        dict set partner [$second getName] $first
        dict set first_stage [$first getName] 1
    }
    set second_stage {\.(stage2|q)(\\?\[[0-9]+\\?\])?\$[^.]*$}
    foreach entry $registers {
        lassign $entry inst clock_set tree_set
        set leaf [::arran_functional_nearest [dict get $sets $clock_set] [::arran_functional_centre $inst] $excluded]
        [$inst findITerm CLK] connect [[$leaf findITerm CLK] getNet]
    }
    set chain_of [::arran_functional_chains]
    set lengths [dict create]
    dict for {name chain} $chain_of {
        if {![dict exists $excluded $name]} {
            dict incr lengths $chain
        }
    }
    set inserted 0
    foreach entry $registers {
        lassign $entry inst clock_set tree_set
        if {[dict exists $first_stage [$inst getName]]} continue
        set by_chain [dict create]
        foreach name [dict get $sets $tree_set] {
            set candidate [::arran_functional_inst $name]
            set candidate_name [$candidate getName]
            if {[dict exists $excluded $candidate_name] || [regexp $second_stage $name]
                || ![dict exists $chain_of $candidate_name]} continue
            dict lappend by_chain [dict get $chain_of $candidate_name] $name
        }
        if {[dict size $by_chain] == 0} {
            error "ECO: no stitched register on tree $tree_set to follow"
        }
        set shortest ""
        foreach chain [dict keys $by_chain] {
            if {$shortest eq "" || [dict get $lengths $chain] < [dict get $lengths $shortest]} {
                set shortest $chain
            }
        }
        set next [::arran_functional_nearest [dict get $by_chain $shortest] [::arran_functional_centre $inst] $excluded]
        ::arran_functional_insert $inst $next
        dict set chain_of [$inst getName] $shortest
        dict incr lengths $shortest
        incr inserted
        if {[dict exists $partner [$inst getName]]} {
            set first [dict get $partner [$inst getName]]
            ::arran_functional_insert $first $inst
            dict set chain_of [$first getName] $shortest
            dict incr lengths $shortest
            incr inserted
        }
    }

    # Trees that only some chains hold (smp_clk, sec_clk) can leave one chain long. Flops then
    # move from the longest chain to the shortest one that shares a tree with it, each ahead of
    # the nearest flop of its own tree there; synchroniser stages, new flops and flops ahead of
    # a lockup latch or a scan output stay.
    set members [dict create]
    dict for {label names} $sets {
        if {![string match "tree_*" $label]} continue
        foreach name $names {
            if {[regexp {\.(stage1|stage2|q)(\\?\[[0-9]+\\?\])?\$[^.]*$} $name]} continue
            set candidate [::arran_functional_inst $name]
            set candidate_name [$candidate getName]
            if {[dict exists $excluded $candidate_name] || ![dict exists $chain_of $candidate_name]} continue
            dict lappend members $label $candidate
            set centre($candidate) [::arran_functional_centre $candidate]
        }
    }
    set moved_flops 0
    while {[dict size $lengths] > 0} {
        set order [lsort -stride 2 -index 1 -integer $lengths]
        set long [lindex $order end-1]
        set best ""
        foreach {short length} $order {
            if {[dict get $lengths $long] - $length <= 2} break
            dict for {label candidates} $members {
                set from {}
                set to {}
                foreach candidate $candidates {
                    set chain [dict get $chain_of [$candidate getName]]
                    if {$chain == $long} {
                        if {[lindex [::arran_functional_scan_next [[$candidate findITerm Q] getNet]] 0] eq "flop"} {
                            lappend from $candidate
                        }
                    } elseif {$chain == $short} {
                        lappend to $candidate
                    }
                }
                # Every few flops of a large tree are enough to find a close pair
                set from [::arran_functional_sample $from 200]
                set to [::arran_functional_sample $to 400]
                foreach flop $from {
                    set point $centre($flop)
                    foreach other $to {
                        set distance [::arran_functional_distance $point $centre($other)]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $flop $other $short]
                        }
                    }
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} break
        lassign $best distance flop next short
        ::arran_functional_unlink $flop
        ::arran_functional_insert $flop $next
        dict set chain_of [$flop getName] $short
        dict incr lengths $long -1
        dict incr lengths $short
        incr moved_flops
    }
    puts "ECO: $moved_flops flops moved between chains; chain lengths after the ECO:\
        [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]"
    foreach move $clock_moves {
        lassign $move inst clock_set
        set avoided $excluded
        dict set avoided [$inst getName] 1
        set leaf [::arran_functional_nearest [dict get $sets $clock_set] [::arran_functional_centre $inst] $avoided]
        set clock [$inst findITerm CLK]
        lappend touched [[$clock getNet] getName]
        $clock disconnect
        $clock connect [[$leaf findITerm CLK] getNet]
    }
    puts "ECO: [llength $registers] new registers clocked, $inserted inserted into scan chains,\
        [llength $clock_moves] clock pins moved"

    # Ties beside their loads
    foreach tie $::arran_functional_ties {
        set net [[lindex [$tie getITerms] 0] getNet]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set load [lindex [::arran_functional_loads $net] 0]
        if {$load eq ""} {
            error "ECO: tie [$tie getName] drives nothing"
        }
        ::arran_functional_place $tie {*}[::arran_functional_centre [$load getInst]]
        lappend created $tie
    }

    ::arran_functional_sweep [lsort -unique $touched]

    # Removed registers leave their chains: each scan load of the output moves to the net that
    # fed the register's own scan input, or further up where that net came from another removed
    # register. The sweep then clears their cones, which can run through their own outputs. A
    # load left on an output after that means that the edit list missed a sink, so the run stops.
    set outputs [dict create]
    set feeds [dict create]
    set inputs {}
    foreach inst $removed {
        set output [[$inst findITerm Q] getNet]
        set feed [[$inst findITerm SCD] getNet]
        if {$output eq "NULL" || $feed eq "NULL"} {
            error "ECO: removed register [$inst getName] has no output or scan input"
        }
        dict set outputs [$inst getName] [$output getName]
        dict set feeds [$output getName] [$feed getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ne "SCD"} {
                lappend inputs [$net getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    dict for {name output} $outputs {
        set feed [dict get $feeds $output]
        while {[dict exists $feeds $feed]} {
            set feed [dict get $feeds $feed]
        }
        set feed [$block findNet $feed]
        foreach iterm [::arran_functional_loads [$block findNet $output]] {
            if {[::arran_functional_scan_only $iterm]} {
                $iterm disconnect
                $iterm connect $feed
            }
        }
        lappend inputs $output
    }
    ::arran_functional_sweep $inputs
    dict for {name output} $outputs {
        set net [$block findNet $output]
        if {$net eq "NULL"} continue
        set loads [::arran_functional_loads $net]
        if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
            set load [lindex $loads 0]
            error "ECO: removed register $name still drives [llength $loads] pins, such as\
                [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    puts "ECO: [llength $removed] registers removed"
    set swept 0
    foreach {master count} $::arran_functional_swept {
        incr swept $count
    }
    puts "ECO: swept $swept cells: [join [lmap {master count} [lsort -stride 2 -index 0 $::arran_functional_swept] {string cat "$count $master"}] {, }]"

    # Renamed registers take their names from the new netlist
    set ::arran_functional_renamed {}
    foreach rename $renames {
        lassign $rename old_name new_name
        set inst [::arran_functional_inst $old_name]
        set old_database_name [$inst getName]
        if {![$inst rename [::arran_functional_name $new_name]]} {
            error "ECO: cannot rename $old_name to $new_name"
        }
        lappend ::arran_functional_renamed $old_database_name [$inst getName]
    }
    puts "ECO: [llength $renames] registers renamed"

    global_connect
    puts "ECO: summary: sinks changed $sinks, cells added [llength $created], cells removed\
        [expr {$swept + [llength $removed]}]"
}
