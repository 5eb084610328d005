# Constraint checks: every endpoint timed, every exception on a path

set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
    puts $findings
    error "Timing setup is incomplete, see $report"
}

# Each exception of the SDC must cover at least one path. A hold-only false path is tested
# through the setup path between the same points, since the exception hides the hold path.
proc ::exception_covers_path {arguments} {
    set points {}
    foreach option {-from -to -through -rise_from -fall_from -rise_to -fall_to} {
        set index [lsearch -exact $arguments $option]
        if {$index >= 0} {
            lappend points [string map {-rise_ - -fall_ -} $option] [lindex $arguments [expr {$index + 1}]]
        }
    }
    return [expr {[llength [find_timing_paths {*}$points -path_delay max -group_path_count 1]] > 0}]
}

set uncovered {}
set stream [open $::env(ARRAN_SDC)]
set command ""
foreach line [split [read $stream] "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    set words [string trim $command]
    set command ""
    set name [lindex [split $words] 0]
    if {$name in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        set arguments [uplevel #0 [list subst [string range $words [string length $name] end]]]
        if {![::exception_covers_path $arguments]} {
            lappend uncovered $words
        }
    }
}
close $stream
if {[llength $uncovered] > 0} {
    puts [join $uncovered "\n"]
    error "[llength $uncovered] SDC exceptions match no path"
}
puts "Constraint checks passed: no unconstrained endpoint, every exception on a path"
