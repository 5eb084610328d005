# ECO finishing round: targeted edits for what the repair rounds leave, on their extraction

source $::env(ARRAN_FLOW)/eco_lib.tcl
source $::env(ARRAN_FLOW)/eco_checks.tcl

set hold_target 0.03
set list_mode [expr {[info exists ::env(ARRAN_HOLD_LIST_OUT)] && $::env(ARRAN_HOLD_LIST_OUT) ne ""}]

::arran_eco_open $::env(ARRAN_ECO_INPUT) $::env(ARRAN_SDC)

# Hold endpoints of another mode
#
# The round edits in func, so shift's hold misses are listed first in a session of their own
# with the shift SDC, and the edit session delays them where func setup has room.
if {$list_mode} {
    ::arran_eco_parasitics $::env(ARRAN_EXTRACT_SPEF)
    ::arran_eco_summary "hold endpoints under $hold_target ns in [file tail $::env(ARRAN_SDC)]"
    set stream [open $::env(ARRAN_HOLD_LIST_OUT) w]
    set count 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target \
                          -group_path_count 5000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} continue
        puts $stream "[get_full_name $pin] [format %.4f [get_property $path_end slack]]"
        incr count
    }
    close $stream
    puts "ECO: $count hold endpoints under $hold_target ns listed in $::env(ARRAN_HOLD_LIST_OUT)"
    exit
}

# Fillers go before the parasitics are read, since removing them afterwards leaves the estimator
# with invalid parasitics (EST-0104)
remove_fillers
::arran_eco_parasitics $::env(ARRAN_EXTRACT_SPEF)
::arran_eco_summary "routed layout before the finishing round"
set nets_before [::arran_eco_nets]
set cells_before [::arran_eco_cells]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The history macro's row and west end
#
# The routing round the history macro's west end is full. Unkept, this round's 210 changed nets
# left 123 markers there after pass 7, where the repair rounds, which keep that corner, ended
# clean. So a net whose pins cross the macro's row or reach within 80 um of its west end is
# edited only for a miss, and setup sizing leaves it alone. It is not split either: a split
# buffer at the macro's north-west corner (place30756's net) left an unchanged net over the
# macro shorted to the macro's supply pins on Metal4 to the last pass.
set history [[$block findInst u_meas_store.u_history.u_macro] getBBox]
set reach [expr {80 * $dbu}]
set ::arran_row [list [$history xMin] [$history yMin] [$history xMax] [$history yMax]]
set ::arran_end [list [expr {[$history xMin] - $reach}] [expr {[$history yMin] - $reach}] \
                     [$history xMin] [expr {[$history yMax] + $reach}]]
proc ::arran_near_end {net} {
    set box [$net getTermBBox]
    lassign $::arran_row x1 y1 x2 y2
    if {[$box yMin] < $y1 && [$box yMax] > $y2 && [$box xMax] > $x1 && [$box xMin] < $x2} {
        return 1
    }
    lassign $::arran_end x1 y1 x2 y2
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}
set near_end {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[::arran_near_end $net]} {
        lappend near_end $net
    }
}
puts "ECO: nets across the history macro's row or at its west end: [llength $near_end]"

proc ::arran_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# A buffer before the given loads of a net, or before all of them, placed at (x, y) in database
# units. insert_buffer appends a number to the names, and with one load pin it ignores -net
# (RSZ-0069), so the buffer is read back from the nets.
proc ::arran_insert {cell net loads x y name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[llength $loads] == 0} {
        insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -location $location \
            -buffer_name $name -net_name ${name}_net
        set buffer_net $net
    } else {
        set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $pins \
            -location $location -buffer_name $name -net_name ${name}_net
        set buffer_net [[lindex $loads 0] getNet]
        if {$buffer_net eq $net} {
            error "ECO: insert_buffer left the loads of [$net getName] where they were"
        }
    }
    set buffer [[::arran_driver $buffer_net] getInst]
    if {[[$buffer getMaster] getName] ne $cell} {
        error "ECO: insert_buffer put no $cell on [$net getName]"
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc ::arran_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Slew and capacitance
#
# Repair leaves these because its buffering works on the Steiner estimate, which misses the
# routed detour and the antenna diodes: on F8 the filter's _169885_, an sg13g2_o21ai_1 with no
# larger size, drove 219.8 fF at 3.3 ns after every round. A weak buffer or inverter is sized up,
# and another driver gets a buffer beside it. The misses are read from the timer's full listing
# (flow/eco_checks.tcl), and a driver within 1% of its capacitance limit counts as a miss, so that
# a net that the extraction puts at its limit (a delay cell with no larger size on a long wire to
# one load, say) is edited here rather than read over its limit by sign-off.
#
# A net over its capacitance limit has its farther half of loads moved to a buffer halfway
# between the driver and their centre, which halves the wire that the driver sees. Each antenna
# diode goes with the load nearest to it: in run fin4 the diodes stayed on the driver's net
# beside the loads that had moved, so the driver still saw the whole wire (place28734/X read
# 379.2 fF after its split, against 355.3 fF before). A net at the history macro's west end is
# not split there; if its driver stands outside that corner, the loads within half the farthest
# load's distance move to a buffer beside the driver instead, which takes their wires off it; with
# no load that near, the buffer beside the driver takes them all.
set ::arran_cap_margin 0.01
proc ::arran_electrical_misses {} {
    set misses [dict create]
    foreach {check margin} [list slew 0.0 capacitance $::arran_cap_margin] {
        foreach entry [::arran_check_listing $check $margin] {
            lassign $entry name limit value slack
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                if {$slack < 0} {
                    error "ECO: no pin $name from the $check listing"
                }
                puts "ECO: $name ($check) left: a port, $value against $limit"
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
                error "ECO: pin $name from the $check listing is on no net"
            }
            set net [[$iterm getNet] getName]
            puts "ECO: $name ($check): $value against $limit"
            if {$check eq "capacitance" || ![dict exists $misses $net]} {
                dict set misses $net $check
            }
        }
    }
    return $misses
}

proc ::arran_in_corner {x y} {
    foreach box [list $::arran_row $::arran_end] {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# The chosen loads of a net with the antenna diodes nearest to them. Loads and diodes are lists
# of {distance x y iterm}.
proc ::arran_with_diodes {chosen loads diodes} {
    set pins [lmap load $chosen {lindex $load 3}]
    foreach diode $diodes {
        lassign $diode - x y
        set nearest ""
        set best ""
        foreach load $loads {
            set d [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
            if {$best eq "" || $d < $best} {
                set best $d
                set nearest [lindex $load 3]
            }
        }
        if {[lsearch -exact $pins $nearest] >= 0} {
            lappend pins [lindex $diode 3]
        }
    }
    return $pins
}

set count 0
set edited 0
set unedited 0
dict for {name check} [::arran_electrical_misses] {
    set net [$block findNet $name]
    set driver [::arran_driver $net]
    if {$driver eq "NULL"} {
        error "ECO: net $name with an electrical miss has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [::arran_pin_xy $driver] dx dy
    incr count
    if {$check eq "slew" && [regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master -> kind]} {
        replace_cell [sta::find_instance [$inst getName]] sg13g2_${kind}_8
        puts "ECO: $name ($check): $master [$inst getName] sized to sg13g2_${kind}_8"
        incr edited
        continue
    }
    if {$check eq "slew" && ![regexp {^sg13g2_(buf|inv)_} $master]} {
        set buffer [::arran_insert sg13g2_buf_8 $net {} $dx $dy arran_finish_drive_$count]
        puts "ECO: $name ($check): [$buffer getName] beside its driver $master [$inst getName]"
        incr edited
        continue
    }
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [::arran_pin_xy $iterm] x y
        set entry [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
        if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes $entry
        } else {
            lappend loads $entry
        }
    }
    set loads [lsort -real -index 0 $loads]
    if {[llength $loads] == 0} {
        error "ECO: net $name with a $check miss has no load"
    }
    # At the west end a driver with a larger size of its own kind takes the load instead: in run
    # m1 the near loads of sg13g2_buf_1 place30082 moved to a buffer beside it, and the wire to
    # its far loads still held it at 330.2 fF; a register's Q pin read 318.1 fF the same way.
    # Each larger size there has at least twice the capacitance limit (0.3 pF for size 1).
    if {$check eq "capacitance" && [::arran_near_end $net] \
        && [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
        set larger ""
        foreach candidate {2 4 8 16} {
            if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
                set larger ${family}_$candidate
                if {[regexp {^sg13g2_(buf|inv)$} $family] && $candidate < 8} continue
                break
            }
        }
        if {$larger ne ""} {
            replace_cell [sta::find_instance [$inst getName]] $larger
            puts "ECO: $name ($check): $master [$inst getName] sized to $larger, at the history macro's west end"
            incr edited
            continue
        }
    }
    if {[::arran_near_end $net]} {
        set reach [expr {[lindex $loads end 0] / 2.0}]
        set near {}
        foreach load $loads {
            if {[lindex $load 0] < $reach} {
                lappend near $load
            }
        }
        if {[::arran_in_corner $dx $dy]} {
            puts "ECO: $name ($check) left: a split buffer would stand in the history macro's west-end corner"
            incr unedited
            continue
        }
        # With no load within half the farthest one's distance (a single load, say), a buffer
        # beside the driver takes the whole wire
        if {[llength $near] == 0} {
            set buffer [::arran_insert sg13g2_buf_8 $net {} $dx $dy arran_finish_drive_$count]
            puts "ECO: $name ($check): [$buffer getName] beside its driver $master [$inst getName], at the history macro's west end"
            incr edited
            continue
        }
        set pins [::arran_with_diodes $near $loads $diodes]
        set buffer [::arran_insert sg13g2_buf_8 $net $pins $dx $dy arran_finish_near_$count]
        puts "ECO: $name ($check): [llength $pins] near pins of [expr {[llength $loads] + [llength $diodes]}] moved to [$buffer getName] beside $master [$inst getName], at the history macro's west end"
        incr edited
        continue
    }
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sx 0.0
    set sy 0.0
    foreach load $far {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    set x [expr {($dx + $sx / [llength $far]) / 2}]
    set y [expr {($dy + $sy / [llength $far]) / 2}]
    set pins [::arran_with_diodes $far $loads $diodes]
    set buffer [::arran_insert sg13g2_buf_8 $net $pins $x $y arran_finish_split_$count]
    puts "ECO: $name ($check): [llength $pins] of [expr {[llength $loads] + [llength $diodes]}] pins moved to [$buffer getName] by $master [$inst getName]"
    incr edited
}
puts "ECO: nets with a slew or capacitance miss: $count, edited $edited, left $unedited"

# Setup by sizing
foreach net $near_end {
    $net setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup" -verbose
foreach net $near_end {
    $net setDoNotTouch 0
}

# Hold
#
# Hold repair leaves a few endpoints in every round (RSZ-0064), and on F8 its estimates met
# hold by 0.06 ns where the extraction read -0.013 ns. Each endpoint under the target, in func
# or in the listed mode, gets one delay cell before its pin, where setup has four times the
# added delay to spare (the slow corner's delay is about three times the fast one's).
set need [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    dict set need [get_full_name $pin] [expr {$hold_target - [get_property $path_end slack]}]
}
set listed 0
if {[info exists ::env(ARRAN_HOLD_LIST)] && $::env(ARRAN_HOLD_LIST) ne ""} {
    set stream [open $::env(ARRAN_HOLD_LIST)]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
            error "ECO: unparsed line in $::env(ARRAN_HOLD_LIST): $line"
        }
        set delay [expr {$hold_target - $slack}]
        if {![dict exists $need $name] || [dict get $need $name] < $delay} {
            dict set need $name $delay
        }
        incr listed
    }
    close $stream
}
set delayed 0
set left 0
dict for {name delay} $need {
    set pin [sta::find_pin $name]
    set setup [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$setup ne "INF" && $setup < 4 * $delay + 0.05 || [$net getSigType] eq "CLOCK"} {
        puts [format "ECO: hold at %s left: %.3f ns wanted, setup slack %s ns" $name $delay $setup]
        incr left
        continue
    }
    if {$delay <= $hold_target && [::arran_near_end $net]} {
        puts [format "ECO: hold at %s left: met, %.3f ns under the target, at the history macro's west end" $name $delay]
        incr left
        continue
    }
    if {$delay <= 0.05} {
        set cell sg13g2_buf_1
    } elseif {$delay <= 0.09} {
        set cell sg13g2_dlygate4sd1_1
    } elseif {$delay <= 0.13} {
        set cell sg13g2_dlygate4sd2_1
    } else {
        set cell sg13g2_dlygate4sd3_1
    }
    incr delayed
    lassign [::arran_pin_xy $iterm] x y
    set buffer [::arran_insert $cell $net [list $iterm] $x $y arran_finish_hold_$delayed]
    puts [format "ECO: hold at %s: %s (%.3f ns wanted, setup slack %s ns)" $name [$buffer getName] $delay $setup]
}
puts "ECO: hold endpoints under $hold_target ns: [dict size $need] ($listed listed from another mode), $delayed delayed, $left left"

::arran_eco_summary "after the finishing edits"
::arran_eco_legalise $cells_before
::arran_eco_route $nets_before $::env(ARRAN_ECO_OUTPUT)
