# Clock tree insertion delay, skew and clock-path slew, for one mode at one corner

set results build/flow/results/ihp-sg13g2/arran_ttr/[expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set mode [expr {[info exists ::env(TARGET_MODE)] ? $::env(TARGET_MODE) : "func"}]
set corner [expr {[info exists ::env(TARGET_CORNER)] ? $::env(TARGET_CORNER) : "slow"}]
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$results/6_final.odb"}]
set func_sdc [expr {[info exists ::env(TARGET_FUNC_SDC)] ? $::env(TARGET_FUNC_SDC) : "$results/6_final.sdc"}]
set source_root [expr {[info exists ::env(SOURCE_ROOT)] ? $::env(SOURCE_ROOT) : "."}]
set shift_sdc [expr {[info exists ::env(TARGET_SHIFT_SDC)] ? $::env(TARGET_SHIFT_SDC) : "$source_root/constraints/shift.sdc"}]
set spef [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : "$results/6_final.spef"}]
set insertion_limit [expr {[info exists ::env(TARGET_INSERTION_NS)] ? $::env(TARGET_INSERTION_NS) : 2.7}]
set skew_limit [expr {[info exists ::env(TARGET_SKEW_NS)] ? $::env(TARGET_SKEW_NS) : 0.6}]
set pair_limit [expr {[info exists ::env(TARGET_PAIR_NS)] ? $::env(TARGET_PAIR_NS) : 0.3}]
set label "check_clocks $mode $corner"
set misses {}

proc miss {message} {
    lappend ::misses $message
}

proc stop {message} {
    puts "$::label: $message"
    exit 1
}

# Inputs
if {$mode ni {func shift}} {
    stop "mode $mode is neither func nor shift"
}
set corners {
    slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    stop "corner $corner is neither slow nor fast"
}
set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set other_sdc [expr {$mode eq "func" ? $shift_sdc : $func_sdc}]
foreach file [list $database $sdc $other_sdc] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}
if {$spef ne "" && ![file exists $spef]} {
    stop "missing $spef (set TARGET_SPEF empty to estimate placement parasitics)"
}
read_db $database
set block [ord::get_db_block]

# One corner per session, with the Liberty of every macro master in the database
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $corners $corner stdcell].lib]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $macro_masters] {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $corners $corner sram].lib
}
foreach library $libraries {
    if {![file exists $library]} {
        stop "missing $library"
    }
    read_liberty $library
}

# Constraints, with the clock-path slew limits they set
set clock_slew_limits {}
rename ::set_max_transition ::check_clocks_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        set value [lindex $words 0]
        foreach clock [lindex $words 1] {
            lappend ::clock_slew_limits [get_name $clock] $value
        }
    }
    ::check_clocks_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
rename ::set_max_transition {}
rename ::check_clocks_set_max_transition ::set_max_transition

# The other mode's SDC is not read here, so a clock-path limit it sets is applied to every tree of this mode
set stream [open $other_sdc]
set other_limit ""
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]
        && [regexp {\s([0-9.]+(?:[eE][-+]?[0-9]+)?)\s} $line -> value]} {
        set other_limit [expr {$other_limit eq "" ? $value : min($other_limit, $value)}]
    }
}
close $stream

# Parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef eq ""} {
    puts "note no SPEF given, so placement parasitics are estimated"
    estimate_parasitics -placement
} else {
    # The corner's capacitance factor against the extraction, as the flow's estimates and the
    # sign-off parasitics apply it (flow/layer_rc.tcl)
    set stream [open flow/layer_rc.tcl]
    set layer_rc [read $stream]
    close $stream
    if {![regexp -line {^set ::arran_cap_scale \{([^\}]*)\}} $layer_rc -> scales] || ![dict exists $scales $corner]} {
        stop "flow/layer_rc.tcl gives no capacitance factor for corner $corner"
    }
    set scale [dict get $scales $corner]
    set scaled [file tempfile scaled_path check_clocks.spef]
    set input [open $spef]
    set found 0
    while {[gets $input line] >= 0} {
        if {!$found && $line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $scale PF"
            set found 1
        }
        puts $scaled $line
        if {$found} break
    }
    fcopy $input $scaled
    close $input
    close $scaled
    if {!$found} {
        file delete $scaled_path
        stop "$spef has no '*C_UNIT 1 PF' line to scale"
    }
    puts "note capacitance of $spef scaled by $scale for the $corner corner"
    read_spef $scaled_path
    file delete $scaled_path
}

# Clock port behind a net, through buffers, inverters and clock gates
set roots [dict create]
set tree_nets [dict create]
proc net_root {net} {
    if {$net in {"" NULL}} {
        return ""
    }
    set name [get_full_name $net]
    if {[dict exists $::roots $name]} {
        return [dict get $::roots $name]
    }
    dict set ::roots $name ""
    set root ""
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] > 0} {
        set root [get_full_name [lindex $ports 0]]
    } elseif {[llength $drivers] == 1} {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set library_cell [get_lib_cells -of_objects $cell]
        set through [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set port [lindex [get_lib_pins */[get_property $cell ref_name]/[get_property $input lib_pin_name]] 0]
            if {$through || ([get_property $port is_clock] && ![get_property $port is_register_clock])} {
                set root [net_root [get_nets -quiet -of_objects $input]]
                break
            }
        }
    }
    dict set ::roots $name $root
    if {$root ne ""} {
        dict lappend ::tree_nets $root $net
    }
    return $root
}

# Edge on which a sink acts: its clock-to-output arc, or else its setup check
set active_edges [dict create]
proc active_edge {pin vertex} {
    set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    if {[dict exists $::active_edges $key]} {
        return [dict get $::active_edges $key]
    }
    set launch ""
    set check ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
            set launch [[lindex [$edge timing_arcs] 0] from_edge_name]
        } elseif {$role eq "setup"} {
            set check [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    set edge [expr {$launch ne "" ? $launch : $check}]
    dict set ::active_edges $key $edge
    return $edge
}

# Latest propagated arrival of the active edge at every sink, from the clock port: flip-flop
# and latch clock pins and SRAM clock pins (all_registers holds all three, but no clock gate)
sta::worst_slack_cmd max
set sinks [dict create]
set off_tree {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set root [net_root [get_nets -quiet -of_objects $pin]]
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $pin $vertex]
    set latest ""
    set clocks {}
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set arrival [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]])}]
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        lappend clocks $clock
    }
    $paths finish
    if {$latest eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {$root eq ""} {
        lappend off_tree [get_full_name $pin]
        continue
    }
    set macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
    dict lappend sinks $root [list $latest [lsort -unique $clocks] $macro [get_full_name $pin]]
}
if {[llength $unclocked] > 0} {
    puts "note [llength $unclocked] register clock pins have no propagated clock arrival, such as [lindex $unclocked 0]"
}
if {[llength $off_tree] > 0} {
    miss "[llength $off_tree] clocked sinks trace back to no clock port through buffers and gates, such as [lindex $off_tree 0]"
}
if {[dict size $sinks] == 0} {
    stop "no sink has a propagated clock arrival"
}

# Insertion delay and skew per tree. Skew is the latest less the earliest of the sinks' latest
# arrivals, both from the late analysis, so the OCV derate between early and late is left out.
puts ""
puts "Clock trees, $mode mode, $corner corner (ns, latest arrival of each sink's active edge)"
puts [format "%-9s %-9s %6s %6s %8s %8s %7s %7s %9s" tree clock sinks macros earliest latest skew mean mid-point]
set everything {}
set middle [dict create]
set tree_clocks [dict create]
set extremes [dict create]
foreach root [lsort [dict keys $sinks]] {
    set arrivals {}
    set clocks {}
    set macros 0
    foreach sink [dict get $sinks $root] {
        lassign $sink arrival sink_clocks macro
        lappend arrivals $arrival
        lappend clocks {*}$sink_clocks
        incr macros $macro
    }
    lappend everything {*}$arrivals
    dict set tree_clocks $root [lsort -unique $clocks]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set ranked [lsort -real -index 0 [dict get $sinks $root]]
    dict set extremes $root [list [lindex $ranked 0 3] [lindex $ranked end 3]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set middle $root [expr {($earliest + $latest) / 2.0}]
    puts [format "%-9s %-9s %6d %6d %8.3f %8.3f %7.3f %7.3f %9.3f" $root [join [lsort -unique $clocks] ,] \
        [llength $arrivals] $macros $earliest $latest [expr {$latest - $earliest}] $mean [dict get $middle $root]]
    if {$latest > $insertion_limit} {
        miss [format "%s insertion delay %.3f ns is over %.2f ns" $root $latest $insertion_limit]
    }
    if {$latest - $earliest > $skew_limit} {
        miss [format "%s skew %.3f ns is over %.2f ns" $root [expr {$latest - $earliest}] $skew_limit]
    }
}

dict for {root pins} $extremes {
    puts "  $root earliest at [lindex $pins 0], latest at [lindex $pins 1]"
}

# In shift mode one test clock reaches all four trees, so their sinks form one skew group
if {$mode eq "shift"} {
    set earliest [tcl::mathfunc::min {*}$everything]
    set latest [tcl::mathfunc::max {*}$everything]
    puts [format "%-9s %-9s %6d %6s %8.3f %8.3f %7.3f" "all" test_clk [llength $everything] "" $earliest $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest > $skew_limit} {
        miss [format "skew across all trees %.3f ns is over %.2f ns" [expr {$latest - $earliest}] $skew_limit]
    }
}

# core_clk and bus_clk are built to one insertion target, taken at each tree's mid-point as in flow/cts.tcl
if {[dict exists $middle core_clk] && [dict exists $middle bus_clk]} {
    set difference [expr {abs([dict get $middle core_clk] - [dict get $middle bus_clk])}]
    puts [format "core_clk and bus_clk mid-points differ by %.3f ns (limit %.2f)" $difference $pair_limit]
    if {$difference > $pair_limit} {
        miss [format "core_clk and bus_clk insertion differ by %.3f ns, over %.2f ns" $difference $pair_limit]
    }
} else {
    miss "no sinks found on the core_clk or bus_clk tree"
}

# Clock-path slew at every pin of every tree: ports, buffers, gates and sinks
set global_limits {}
if {$other_limit ne ""} {
    lappend global_limits $other_limit
    puts "note $other_sdc sets a clock-path slew limit of $other_limit ns, applied to every tree here"
}
if {[info exists ::env(TARGET_CLOCK_SLEW_NS)] && $::env(TARGET_CLOCK_SLEW_NS) ne ""} {
    lappend global_limits $::env(TARGET_CLOCK_SLEW_NS)
    puts "note a clock-path slew limit of $::env(TARGET_CLOCK_SLEW_NS) ns is given by TARGET_CLOCK_SLEW_NS"
}
if {[llength $clock_slew_limits] > 0} {
    puts "note $sdc sets clock-path slew limits: $clock_slew_limits"
}
set tree_pins 0
set worst_slew 0.0
set worst_pin ""
set over {}
dict for {root nets} $tree_nets {
    set limits $global_limits
    foreach {limited value} $clock_slew_limits {
        if {[dict exists $tree_clocks $root] && $limited in [dict get $tree_clocks $root]} {
            lappend limits $value
        }
    }
    set limit [expr {[llength $limits] > 0 ? [tcl::mathfunc::min {*}$limits] : ""}]
    foreach net $nets {
        foreach pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
            set slew [get_property $pin slew_max]
            incr tree_pins
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            if {$limit ne "" && $slew > $limit} {
                lappend over [list $slew [get_full_name $pin] $limit]
            }
        }
    }
}
puts [format "Clock-path slew: %d pins on the trees, worst %.3f ns at %s" $tree_pins $worst_slew $worst_pin]
if {[llength $clock_slew_limits] == 0 && [llength $global_limits] == 0} {
    puts "Clock-path slew: neither SDC sets set_max_transition -clock_path, so there is no limit to hold it to"
} elseif {[llength $over] > 0} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        lassign $entry slew pin limit
        puts [format "  %.3f ns at %s, limit %.3f ns" $slew $pin $limit]
    }
    miss "[llength $over] clock tree pins over their clock-path slew limit"
} else {
    puts "Clock-path slew: every tree pin within its limit"
}

foreach message $misses {
    puts "FAIL $message"
}
if {[llength $misses] > 0} {
    puts "$label: [llength $misses] misses"
    exit 1
}
puts "$label: every tree meets insertion, skew and slew targets"
