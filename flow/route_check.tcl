# Globally routed design: slack at each corner with global-route parasitics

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
