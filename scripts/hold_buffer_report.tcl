# Hold buffers and delay cells of the final database: cause, mode, corner and the paths they sit on

set database $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_HOLD_STEP)
set listing $::env(VIEWS_HOLD_CELLS)
set summary_log $::env(VIEWS_HOLD_LOG)
set sdc $out/arran_ttr_$step.sdc
set shift_slacks $out/check/hold_shift_slack.txt
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set ::env(PLATFORM_DIR) $platform

proc stop {message} {
    puts "hold_buffer_report: $message"
    exit 1
}

if {$step ni {func shift}} {
    stop "VIEWS_HOLD_STEP is $step, neither func nor shift"
}
set inputs [list $database $listing $sdc]
if {$step eq "func"} {
    lappend inputs $summary_log $shift_slacks
}
foreach file $inputs {
    if {![file exists $file]} {
        stop "missing $file"
    }
}

# Cells and causes as scripts/check_hold_buffers.tcl found them in a session of its own. One session
# holds one mode's constraints, so the shift step only writes each cell's shift slack, and the func
# step adds the functional slack and the path checks and writes the report.
set cells [dict create]
set stream [open $listing]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "cell *" $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+([0-9.]+)\s+(crossing|macro|scan|ports|other)\s+(.*)$} $line -> name master area cause ends]} {
        stop "unread line in $listing: $line"
    }
    dict set cells $name [dict create master $master area $area cause $cause ends $ends]
}
close $stream
if {[dict size $cells] == 0} {
    stop "no cells in $listing"
}

# Both corners, with the flow's parasitic estimates
read_db $database
set block [ord::get_db_block]
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corners]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
dict for {corner names} $corners {
    lassign $names stdcell sram
    set libraries [list $platform/lib/$stdcell.lib]
    foreach master [lsort -unique $macro_masters] {
        lappend libraries $srams/${master}_$sram.lib
    }
    foreach library $libraries {
        if {![file exists $library]} {
            stop "missing $library"
        }
        read_liberty -corner $corner $library
    }
}
source flow/layer_rc.tcl
estimate_parasitics -placement
read_sdc $sdc
report_worst_slack -min

# Worst hold slack through each cell's output at each corner, in ns; none where no hold check passes
proc corner_slacks {name} {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $pin] != 1} {
        stop "$name has [llength $pin] outputs"
    }
    # The pin's slack property brings the required times up to date, and checks the corners' figures
    set overall [get_property $pin slack_min]
    set vertex [lindex [$pin vertices] 0]
    set worst [dict create slow none fast none]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
                stop "unread path tag at $name: [$path tag]"
            }
            set slack [expr {[$path slack] * 1e9}]
            if {abs($slack) > 1e6} continue
            set known [dict get $worst $corner]
            if {$known eq "none" || $slack < $known} {
                dict set worst $corner $slack
            }
        }
        $paths finish
    }
    set least [lsort -real [lsearch -all -inline -not -exact [dict values $worst] none]]
    if {[llength $least] == 0 ? abs($overall) < 1e6 : abs([lindex $least 0] - $overall) > 0.001} {
        stop "$name: corner slacks $worst against a pin slack of $overall"
    }
    return $worst
}

if {$step eq "shift"} {
    set stream [open $shift_slacks w]
    puts $stream "# Shift hold slack through each hold cell, ns, written by scripts/hold_buffer_report.tcl"
    dict for {name entry} $cells {
        set slacks [corner_slacks $name]
        puts $stream "$name [dict get $slacks slow] [dict get $slacks fast]"
    }
    close $stream
    puts "hold_buffer_report: shift slacks of [dict size $cells] cells in $shift_slacks"
    exit 0
}

set shift [dict create]
set stream [open $shift_slacks]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line name slow fast
    dict set shift $name [dict create slow $slow fast $fast]
}
close $stream

# Mode and corner: where the hold check through the cell has the least slack, func on a tie,
# since a path that both modes time alike is the same path. A cell that only the shift check
# passes through was put in by the shift repair.
proc least {slacks} {
    set corner -
    set slack -
    foreach candidate {fast slow} {
        set value [dict get $slacks $candidate]
        if {$value ne "none" && ($slack eq "-" || $value < $slack)} {
            set corner $candidate
            set slack $value
        }
    }
    return [list $corner $slack]
}
dict for {name entry} $cells {
    if {![dict exists $shift $name]} {
        stop "no shift slack for $name in $shift_slacks"
    }
    lassign [least [corner_slacks $name]] func_corner func_slack
    lassign [least [dict get $shift $name]] shift_corner shift_slack
    if {$func_slack eq "-" && $shift_slack eq "-"} {
        set choice {none - -}
    } elseif {$shift_slack eq "-" || ($func_slack ne "-" && $func_slack <= $shift_slack + 0.001)} {
        set choice [list func $func_corner $func_slack]
    } else {
        set choice [list shift $shift_corner $shift_slack]
    }
    dict set cells $name mode [lindex $choice 0]
    dict set cells $name corner [lindex $choice 1]
    dict set cells $name func $func_slack
    dict set cells $name shift $shift_slack
}

# Cells on the SRAM read paths (from any macro output to the first registers) and on the lane
# accumulator loop (from an accumulator's output back to an accumulator's data input)
set macro_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend macro_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set read_path [lmap cell [get_fanout -from $macro_outputs -only_cells -flat] {get_full_name $cell}]
set accumulators [get_cells {*.u_lane.g_bank*.u_bank.total*}]
if {[llength $accumulators] == 0} {
    stop "no lane accumulator registers found"
}
set from_accumulators [lmap cell [get_fanout -from [get_pins -of_objects $accumulators -filter "name == Q"] -only_cells -flat] {get_full_name $cell}]
set to_accumulators [lmap cell [get_fanin -to [get_pins -of_objects $accumulators -filter "name == D"] -only_cells -flat] {get_full_name $cell}]
set reached [dict create]
foreach {key names} [list read $read_path from $from_accumulators to $to_accumulators] {
    foreach name $names {
        dict set reached $key $name 1
    }
}
set on_read {}
set on_loop {}
foreach name [dict keys $cells] {
    if {[dict exists $reached read $name]} {
        lappend on_read $name
    }
    if {[dict exists $reached from $name] && [dict exists $reached to $name]} {
        lappend on_loop $name
    }
}

# Summary of the check, read strictly
set stream [open $summary_log]
set log [read $stream]
close $stream
if {![regexp -line {^Hold buffers and delay cells: (\d+) cells, ([0-9.]+) um2 of ([0-9.]+) um2 standard-cell area$} $log -> total_cells total_area cell_area]} {
    stop "no total line in $summary_log"
}
if {![regexp -line {^check_hold_buffers: ([0-9.]+)%(?: of standard-cell area, within|, over the) ([0-9.]+)%} $log -> share limit]} {
    stop "no verdict line in $summary_log"
}
if {$total_cells != [dict size $cells]} {
    stop "$summary_log counts $total_cells cells, $listing lists [dict size $cells]"
}
set causes {crossing macro scan ports other}
set titles {crossing "domain crossings" macro "macro pins" scan "scan hops" ports "ports" other "other"}

proc share_of {area} {
    return [format "%.2f%%" [expr {100.0 * $area / $::cell_area}]]
}

proc table_line {label count area} {
    return [format "  %-34s %6d %10.1f %8s" $label $count $area [share_of $area]]
}

set lines [list \
    "# arran_ttr hold buffers and delay cells" \
    "# Generated by scripts/hold_buffer_report.tcl from $database, with the cells and causes" \
    "# of scripts/check_hold_buffers.tcl and the written func and shift constraints. Do not edit." \
    "" \
    [format "Standard-cell area %.1f um2 (fill, decap, antenna and tap cells aside)." $cell_area] \
    [format "Hold buffers and delay cells: %d cells, %.1f um2, %.2f%% of it against the %.1f%% limit: %s." \
        $total_cells $total_area $share $limit [expr {$share <= $limit ? "within" : "OVER"}]] \
    "" \
    "By cause (a cell takes the first of these that any of its endpoints shows)" \
    [format "  %-34s %6s %10s %8s" cause cells "area um2" share]]
foreach cause $causes {
    set count 0
    set area 0.0
    dict for {name entry} $cells {
        if {[dict get $entry cause] eq $cause} {
            incr count
            set area [expr {$area + [dict get $entry area]}]
        }
    }
    lappend lines [table_line [dict get $titles $cause] $count $area]
}
lappend lines [table_line total $total_cells $total_area] "" \
    "By mode and corner (where the hold check through the cell has the least slack, func on a tie)" \
    [format "  %-34s %6s %10s %8s   %s" "mode, corner" cells "area um2" share "by cause"]
set groups [dict create]
dict for {name entry} $cells {
    dict lappend groups "[dict get $entry mode] [dict get $entry corner]" $name
}
foreach key [lsort [dict keys $groups]] {
    set names [dict get $groups $key]
    set area 0.0
    set by_cause [dict create]
    foreach name $names {
        set area [expr {$area + [dict get $cells $name area]}]
        dict incr by_cause [dict get $cells $name cause]
    }
    set text {}
    foreach cause $causes {
        if {[dict exists $by_cause $cause]} {
            lappend text "[dict get $by_cause $cause] $cause"
        }
    }
    lappend lines "[table_line [join $key {, }] [llength $names] $area]   [join $text {, }]"
}
lappend lines "" "Critical paths of the lane pipeline"
lappend lines [expr {[llength $on_read] == 0 ? "  No hold cell sits on an SRAM read path (macro output to the first register)." \
    : "  Hold cells on SRAM read paths ([llength $on_read]): [join [lrange [lsort $on_read] 0 9] {, }]"}]
lappend lines [expr {[llength $on_loop] == 0 ? "  No hold cell sits on the lane accumulator loop ([llength $accumulators] accumulator flops, output back to data input)." \
    : "  Hold cells on the lane accumulator loop ([llength $on_loop]): [join [lrange [lsort $on_loop] 0 9] {, }]"}]
set both [llength [lmap name [dict keys $cells] {expr {[dict get $cells $name func] ne "-" && [dict get $cells $name shift] ne "-" ? $name : [continue]}}]]
lappend lines "" "$both cells are timed in both modes; either mode's repair may have put them in." \
    "" "Cells (the worst hold slack through the cell in each mode, ns; - where that mode times no hold path through it)" \
    [format "  %-24s %-22s %7s %-9s %-6s %-6s %7s %7s  %s" cell master um2 cause mode corner func shift endpoints]
proc slack_text {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.3f $value]
}
foreach name [lsort -dictionary [dict keys $cells]] {
    set entry [dict get $cells $name]
    lappend lines [format "  %-24s %-22s %7.2f %-9s %-6s %-6s %7s %7s  %s" $name [dict get $entry master] [dict get $entry area] \
        [dict get $entry cause] [dict get $entry mode] [dict get $entry corner] \
        [slack_text [dict get $entry func]] [slack_text [dict get $entry shift]] [join [dict get $entry ends] { }]]
}
set target $out/hold_buffers.rpt
set stream [open $target w]
puts $stream [join $lines "\n"]
close $stream

foreach line [lrange $lines 4 end] {
    if {[string match "Cells (*" $line]} break
    puts $line
}
set unplaced [expr {[dict exists $groups "none -"] ? [llength [dict get $groups "none -"]] : 0}]
if {$unplaced > 0} {
    puts "note $unplaced hold cells carry no hold check in either mode"
}
if {[llength $on_read] > 0 || [llength $on_loop] > 0} {
    stop "hold cells on the SRAM read paths or the accumulator loop, report in $target"
}
if {$share > $limit} {
    stop "[format %.2f $share]% of standard-cell area, over the $limit% limit, report in $target"
}
puts "hold_buffer_report: $target, [dict size $cells] cells, [format %.2f $share]% within $limit%"
