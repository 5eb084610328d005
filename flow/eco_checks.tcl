# Slew and capacitance checks of the ECO finishing round, read from the timer's full listing
#
# With this flow's timer, report_check_types -violators does not list a pin whose slack is under
# zero by less than about a femtofarad: on a test netlist it leaves out a driver at 300.5 fF
# against its 300 fF limit, which the listing without -violators marks VIOLATED, and which
# sign-off counts as over. These procedures read the listing sorted by slack, every pin to the
# first one with enough slack, and fail where the listing cannot be read or ends too soon.

# Pins whose slack on the check (slew or capacitance) is under margin times their limit, or is
# marked violated, as a list of {pin limit value slack}, worst first
proc ::arran_check_listing {check margin {count 5000}} {
    if {$check ni {slew capacitance}} {
        error "ECO: no check $check"
    }
    # with_output_to_variable runs its body in its own scope and returns its error as a result,
    # so the command is built here, and an empty or unreadable listing fails below
    with_output_to_variable text \
        [list report_check_types -max_$check -max_count $count -digits 6 -no_line_splits]
    set pins {}
    set rows 0
    set heading 0
    set last_slack ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "---*" $line]} continue
        if {$line eq "max $check"} {
            set heading 1
            continue
        }
        if {[regexp {^Pin\s+Limit\s+} $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
                  -> name limit value slack state]} {
            error "ECO: unparsed line in the $check listing: $line"
        }
        incr rows
        set last_slack $slack
        if {$state eq "VIOLATED" || $slack < $margin * $limit} {
            lappend pins [list $name $limit $value $slack]
        }
    }
    if {!$heading || $rows == 0} {
        error "ECO: the timer's $check listing has no rows"
    }
    if {$rows >= $count && [llength $pins] >= $rows} {
        error "ECO: the $check listing's $count rows are all within the margin; more are not read"
    }
    return $pins
}

# The stage's check after routing: every pin over its slew or capacitance limit, by the full
# listing, is printed, and the stage fails if there is one
proc ::arran_electrical_gate {} {
    set over 0
    foreach check {slew capacitance} {
        foreach entry [::arran_check_listing $check 0.0] {
            lassign $entry name limit value slack
            puts "ECO: $check over its limit at $name: $value against $limit (slack $slack)"
            incr over
        }
    }
    if {$over > 0} {
        error "ECO: $over pins over their slew or capacitance limits after the finishing round"
    }
    puts "ECO: no pin over its slew or capacitance limit by the timer's full listing"
}
