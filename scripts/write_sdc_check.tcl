# A written SDC read alone on the final netlist: plain commands, reasons, no error, nothing unmatched

set sdc $::env(VIEWS_SDC)
set netlist $::env(VIEWS_NETLIST)
set reference [expr {[info exists ::env(VIEWS_SDC_REFERENCE)] ? $::env(VIEWS_SDC_REFERENCE) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set label "write_sdc_check [file tail $sdc]"
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc stop {message} {
    puts "$::label: $message"
    exit 1
}

set files [list $sdc $netlist $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $masters {
    lappend files $srams/lef/$master.lef $srams/lib/${master}_slow_1p08V_125C.lib
}
if {$reference ne ""} {
    lappend files $reference
}
foreach file $files {
    if {![file exists $file]} {
        stop "missing $file"
    }
}

# Plain SDC commands only, and a reason above every exception
set allowed {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_case_analysis set_driving_cell set_load set_input_transition set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
    set_clock_sense set_sense current_design set_units
}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_case_analysis set_disable_timing}
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set command ""
set previous ""
set counts [dict create]
set number 0
foreach line $lines {
    incr number
    if {$command eq ""} {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            set previous $trimmed
            continue
        }
        set start $number
        set comment_above [expr {[string index $previous 0] eq "#"}]
    }
    append command $line "\n"
    if {![info complete $command]} continue
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name ni $allowed} {
        fail "line $start: '$name' is not a plain SDC command"
    } elseif {$name in $exceptions && !$comment_above} {
        fail "line $start: $name has no reason in a comment above it"
    }
    dict incr counts $name
    set command ""
    set previous $line
}
if {$command ne ""} {
    fail "line $start: command not complete at the end of the file"
}

# Final netlist, one corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $masters {
    read_lef $srams/lef/$master.lef
    read_liberty $srams/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design arran_ttr

# Strict queries, and every message of the timer kept
source flow/strict_sdc.tcl
utl::teeStringBegin
set status [catch {read_sdc $sdc} result]
set messages [utl::teeStringEnd]
if {$status} {
    fail "read_sdc stopped: $result"
}
foreach message [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $message]} {
        fail "read_sdc: $message"
    }
}
# Unclocked or unconstrained paths would show a constraint lost on the way. The resets have no
# input delay in func, only their bound from the port, so that finding is printed and not judged.
# check_setup lists as unconstrained an endpoint that only a set_max_delay from an unclocked
# input bounds, such as a reset synchroniser's first stage behind its raw reset port, although
# the timer times that path: such an endpoint is printed as bounded, and every other line fails.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
set in_unconstrained 0
foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        set in_unconstrained 1
        continue
    }
    if {$in_unconstrained && [regexp {^  (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
            puts "ok   $name is unconstrained to check_setup and bounded by a path delay"
        } else {
            fail "check_setup reports an unconstrained endpoint $name"
        }
        continue
    }
    set in_unconstrained 0
    if {[string trim $line] ne ""} {
        fail "check_setup reports: $line"
    }
}
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
    puts "note check_setup: [join [split $messages "\n"] { }]"
}

# The same constraints as the source resolved on the database
if {$reference ne ""} {
    set written $::env(VIEWS_OUT)/check/[file rootname [file tail $sdc]]_read.sdc
    write_sdc -no_timestamp $written
    set streams {}
    foreach file [list $reference $written] {
        set stream [open $file]
        set text [regsub -all {\\\n\s*} [read $stream] " "]
        lappend streams [split [string trim $text] "\n"]
        close $stream
    }
    lassign $streams expected found
    set differences 0
    foreach line $expected {
        if {[lsearch -exact $found $line] < 0} {
            if {$differences < 3} {
                fail "the source's constraint is missing: [string range $line 0 150]"
            }
            incr differences
        }
    }
    foreach line $found {
        if {[lsearch -exact $expected $line] < 0} {
            if {$differences < 6} {
                fail "a constraint the source did not make: [string range $line 0 150]"
            }
            incr differences
        }
    }
    if {$differences == 0} {
        puts "ok   the timer holds the same [llength $expected] constraints as from the source on the database"
    } else {
        fail "$differences constraints differ from those that the source made on the database"
    }
}

set summary {}
dict for {name count} $counts {
    lappend summary "$count $name"
}
puts "commands: [join $summary {, }]"
if {[llength $failures] > 0} {
    stop "[llength $failures] misses"
}
puts "$label: read alone on [file tail $netlist] with no error, no warning and nothing unmatched"
