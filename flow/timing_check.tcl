# Constraint checks: every endpoint timed, every exception on a path

# check_setup lists as unconstrained an endpoint that only a set_max_delay from an unclocked
# input bounds, such as a reset synchroniser's first stage behind its raw reset port, although
# the timer times that path. Such an endpoint is timed and is no finding; every other line is.
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set findings {}
set bounded {}
set in_unconstrained 0
foreach line $lines {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        set in_unconstrained 1
        continue
    }
    if {$in_unconstrained && [regexp {^  (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
            lappend bounded $name
        } else {
            lappend findings "unconstrained endpoint $name"
        }
        continue
    }
    set in_unconstrained 0
    if {[string trim $line] ne ""} {
        lappend findings $line
    }
}
if {[llength $findings] > 0} {
    puts [join $findings "\n"]
    error "Timing setup is incomplete, see $report"
}
if {[llength $bounded] > 0} {
    puts "Endpoints bounded only by a path delay from an unclocked input: [join $bounded {, }]"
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
