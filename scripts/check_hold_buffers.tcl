# Hold buffers and delay cells as a share of standard-cell area, by cause

set results build/flow/results/ihp-sg13g2/arran_ttr/[expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$results/6_final.odb"}]
set sdc [expr {[info exists ::env(TARGET_FUNC_SDC)] ? $::env(TARGET_FUNC_SDC) : "$results/6_final.sdc"}]
set share_limit [expr {[info exists ::env(TARGET_HOLD_SHARE_PCT)] ? $::env(TARGET_HOLD_SHARE_PCT) : 8.0}]

foreach file [list $database $sdc] {
    if {![file exists $file]} {
        puts "check_hold_buffers: missing $file"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Fast-corner Liberty and the functional clocks, which give each path its launch and capture clocks
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $macro_masters] {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        puts "check_hold_buffers: missing $library"
        exit 1
    }
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $sdc
sta::worst_slack_cmd min

# Standard-cell area: every core cell, with fill, decap, antenna and tap cells left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
    if {![string match CORE* [$master getType]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
if {$cell_area == 0.0} {
    puts "check_hold_buffers: no standard cells in $database"
    exit 1
}

# repair_timing names each hold buffer it inserts holdN, the ECO finishing round names its own
# arran_finish_hold_N, and delay cells are sg13g2_dlygate*
set hold_cells [dict create]
set candidates [concat [get_cells -quiet hold*] [get_cells -quiet arran_finish_hold_*] \
                    [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]]
foreach cell $candidates {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set name [get_full_name $cell]
    if {[regexp {^(hold|arran_finish_hold_)[0-9]+$} $name] || [string match sg13g2_dlygate* [$master getName]]} {
        dict set hold_cells [get_full_name $cell] [list $cell [$master getName] \
            [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]]
    }
}

# Kind of an instance on a forward trace: a hold cell, logic to pass through, or a timing endpoint
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] register
}
foreach cell [all_registers -level_sensitive -cells] {
    dict set registers [get_full_name $cell] latch
}
set gated_masters [dict create]
proc instance_kind {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::hold_cells $name]} {
        return hold
    }
    if {[dict exists $::registers $name]} {
        return [dict get $::registers $name]
    }
    set master [get_property $cell ref_name]
    if {![dict exists $::gated_masters $master]} {
        set gated 0
        foreach port [get_lib_pins -quiet */$master/*] {
            if {[get_property $port is_clock]} {
                set gated 1
            }
        }
        dict set ::gated_masters $master $gated
    }
    return [expr {[dict get $::gated_masters $master] ? "gate" : "logic"}]
}

# Endpoints reached from a net through hold cells and logic
proc endpoints {net} {
    set found {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo] > 0 && [dict size $seen] < 2000} {
        set todo [lassign $todo net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend found [list port $port]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[instance_kind $cell] in {hold logic}} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ni {"" NULL}} {
                        lappend todo $next
                    }
                }
            } else {
                lappend found [list pin $load]
            }
        }
    }
    return $found
}

# Whether a net is driven from an input port through hold cells, buffers and inverters
proc from_input_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]] > 0} {
            return 1
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return 0
        }
        set cell [get_cells -of_objects $drivers]
        if {[instance_kind $cell] ne "hold" && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return 0
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        if {$net in {"" NULL}} {
            return 0
        }
    }
    return 0
}

# Clocks of the timing checks at an endpoint pin
proc capture_clocks {pin} {
    set clocks {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold recovery removal}} {
            foreach clock [get_property [$edge from_pin] clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    $edges finish
    return [lsort -unique $clocks]
}

# Cause of one endpoint, given the clocks that launch the data through the hold cell
proc endpoint_cause {endpoint launch} {
    lassign $endpoint type pin
    if {$type eq "port"} {
        return ports
    }
    set cell [get_cells -of_objects $pin]
    set kind [instance_kind $cell]
    if {[get_property $pin lib_pin_name] eq "SCD" || $kind eq "latch"} {
        return scan
    }
    if {$kind eq "register" && [regexp {\.stage1(\[[0-9]+\])?\$} [get_full_name $cell]]} {
        return crossing
    }
    foreach clock $launch {
        if {$clock ni [capture_clocks $pin]} {
            return crossing
        }
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        return macro
    }
    return other
}

# Rule: trace each hold cell forward through further hold cells and logic to its endpoints, and give
# it the first cause in the order crossing, macro, scan, ports, other that any endpoint shows.
# Scan data pins are timed in functional mode too, so a buffer on any scan path counts as a scan
# hop, and the clock comparison is skipped there because a hop between trees crosses clocks.
set causes {crossing macro scan ports other}
set titles {
    crossing "domain crossings (synchroniser first stage, or launch and capture clocks differ)"
    macro "macro pins (SRAM inputs)"
    scan "scan hops (scan data pins and lockup latches)"
    ports "ports (from an input port or to an output port)"
    other "other"
}
set area_by_cause [dict create]
set count_by_cause [dict create]
foreach cause $causes {
    dict set area_by_cause $cause 0.0
    dict set count_by_cause $cause 0
}
set masters [dict create]
set listing {}
dict for {name entry} $hold_cells {
    lassign $entry cell master area
    dict incr masters $master
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set launch {}
    foreach clock [get_property $input clock_domains] {
        lappend launch [get_name $clock]
    }
    set found {}
    set ends {}
    set net [get_nets -quiet -of_objects $output]
    if {$net ni {"" NULL}} {
        foreach endpoint [endpoints $net] {
            lappend found [endpoint_cause $endpoint $launch]
            lappend ends [get_full_name [lindex $endpoint 1]]
        }
    }
    set in_net [get_nets -quiet -of_objects $input]
    if {$in_net ni {"" NULL} && [from_input_port $in_net]} {
        lappend found ports
    }
    set cause other
    foreach candidate $causes {
        if {$candidate in $found} {
            set cause $candidate
            break
        }
    }
    dict set area_by_cause $cause [expr {[dict get $area_by_cause $cause] + $area}]
    dict incr count_by_cause $cause
    lappend listing [format "%-24s %-22s %7.2f %-9s %s" $name $master $area $cause [lsort -unique $ends]]
}

# Report, with one line per cell where TARGET_HOLD_REPORT names a file
if {[info exists ::env(TARGET_HOLD_REPORT)] && $::env(TARGET_HOLD_REPORT) ne ""} {
    set stream [open $::env(TARGET_HOLD_REPORT) w]
    puts $stream "# Written by scripts/check_hold_buffers.tcl from $database"
    puts $stream [format "%-24s %-22s %7s %-9s %s" cell master "um2" cause endpoints]
    puts $stream [join [lsort $listing] "\n"]
    close $stream
}
set hold_area 0.0
foreach cause $causes {
    set hold_area [expr {$hold_area + [dict get $area_by_cause $cause]}]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts ""
puts [format "Hold buffers and delay cells: %d cells, %.1f um2 of %.1f um2 standard-cell area" \
    [dict size $hold_cells] $hold_area $cell_area]
dict for {master count} $masters {
    puts "  $count x $master"
}
puts [format "%-80s %6s %10s %7s" cause cells "area um2" "share"]
foreach cause $causes {
    puts [format "%-80s %6d %10.1f %6.2f%%" [dict get $titles $cause] [dict get $count_by_cause $cause] \
        [dict get $area_by_cause $cause] [expr {100.0 * [dict get $area_by_cause $cause] / $cell_area}]]
}
puts [format "%-80s %6d %10.1f %6.2f%%" total [dict size $hold_cells] $hold_area $share]
if {$share > $share_limit} {
    puts [format "FAIL hold buffers and delay cells take %.2f%% of standard-cell area, over %.1f%%" $share $share_limit]
    puts [format "check_hold_buffers: %.2f%%, over the %.1f%% limit" $share $share_limit]
    exit 1
}
puts [format "check_hold_buffers: %.2f%% of standard-cell area, within %.1f%%" $share $share_limit]
