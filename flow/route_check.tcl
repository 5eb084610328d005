# Globally routed design: overflow left for detailed routing, and slack at each corner with
# global-route parasitics

# Global route writes a congestion report, after the first route and after each incremental one,
# only where overflow remains. The last one written is the latest overflow on record; a later
# incremental route that clears it writes none, so the figure errs high.
set overflow_limit 100
set reports {}
foreach stem {congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power} {
    set file $::env(REPORTS_DIR)/$stem.rpt
    if {[file exists $file]} {
        lappend reports $file
    }
}
set overflow 0
if {[llength $reports] > 0} {
    set file [lindex $reports end]
    set stream [open $file]
    set violations 0
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        } elseif {[regexp {^\s*comment:.*overflow:([0-9]+)} $line -> count]} {
            incr overflow $count
        } elseif {[regexp {^\s*comment:} $line]} {
            close $stream
            error "Global route: unparsed line in $file: $line"
        }
    }
    close $stream
    if {$violations == 0} {
        error "Global route: $file lists no violation"
    }
    puts "Global route: overflow $overflow at $violations gcell edges ([file tail $file])"
} else {
    puts "Global route: no overflow (no congestion report written)"
}
if {$overflow > $overflow_limit} {
    error "Global route: overflow $overflow above $overflow_limit, for the placement to fix"
}

set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_wns -max
report_tns -max
report_worst_slack -min
foreach corner $::env(CORNERS) {
    puts "Setup and hold at corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} > $report
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded >> $report
