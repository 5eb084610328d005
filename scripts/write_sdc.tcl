# One mode's constraints written out whole for the chip: objects and budgets resolved on the final database

set database $::env(VIEWS_DB)
set mode $::env(VIEWS_MODE)
set source_root [expr {[info exists ::env(SOURCE_ROOT)] ? $::env(SOURCE_ROOT) : "."}]
set source_sdc [expr {[info exists ::env(VIEWS_SDC_SOURCE)] ? $::env(VIEWS_SDC_SOURCE) : "$source_root/constraints/$mode.sdc"}]
set target $::env(VIEWS_OUT)/arran_ttr_$mode.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set ::env(PLATFORM_DIR) $platform

proc stop {message} {
    puts "write_sdc: $message"
    exit 1
}

foreach file [list $database $source_sdc] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}
read_db $database
set block [ord::get_db_block]

# Slow and fast corners with the flow's parasitic estimates, as the flow resolved the budgets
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

# Recorder: every constraint command that a line of the SDC itself runs is kept with that line's
# number, with its arguments as evaluated. Commands that the sourced budget procedures run inside
# themselves are theirs and are not written.
namespace eval ::views_sdc {
    variable calls [dict create]
    variable wrapped {}
}
proc ::views_sdc::record {command arguments} {
    set frame [info frame -2]
    if {[dict get $frame type] eq "source"} {
        error "$command is run from [dict get $frame file], outside the SDC, and would be lost"
    }
    if {[dict get $frame type] eq "eval" && [dict exists $frame proc] && [dict get $frame proc] eq "::views_sdc::run"} {
        dict lappend ::views_sdc::calls [dict get $frame line] [list $command $arguments]
    }
}
proc ::views_sdc::run {text} {
    uplevel #0 $text
}
foreach command [concat [info commands ::set_*] [info commands ::create_*] ::group_path] {
    set name [string trimleft $command :]
    if {$name in {set_cmd_units}} continue
    rename ::$name ::views_sdc::$name
    proc ::$name {args} [string map [list NAME $name] {
        ::views_sdc::record NAME $args
        uplevel 1 [linsert $args 0 ::views_sdc::NAME]
    }]
    lappend ::views_sdc::wrapped $name
}

# Strict object queries, as the flow reads its constraints
source flow/strict_sdc.tcl
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
    rename ::$command ::strict_sdc::$command
    interp alias {} ::$command {} ::strict_sdc::query $command
}

set stream [open $source_sdc]
set text [read $stream]
close $stream
set ::clock_tree_built 1
if {[catch {::views_sdc::run $text} result]} {
    stop "$source_sdc: $result"
}
foreach command $queries {
    interp alias {} ::$command {}
    rename ::strict_sdc::$command ::$command
}

# Design objects by name, buses whole where every bit is listed
set bus_widths [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_widths $bus
    }
}

proc object_type {word} {
    if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> type]} {
        return $type
    }
    return ""
}

proc braced {names} {
    return "\{[join $names { }]\}"
}

proc render_objects {objects} {
    set groups [dict create]
    foreach object $objects {
        set type [object_type $object]
        switch $type {
            Clock {set name [get_name $object]}
            LibertyCell {set name [get_name $object]}
            default {set name [get_full_name $object]}
        }
        dict lappend groups $type $name
    }
    set parts {}
    dict for {type names} $groups {
        set names [lsort -dictionary -unique $names]
        if {$type eq "Port"} {
            set bits [dict create]
            set whole {}
            foreach name $names {
                if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
                    dict incr bits $bus
                }
            }
            set kept {}
            foreach name $names {
                if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus] && [dict get $bits $bus] == [dict get $::bus_widths $bus]} {
                    if {"$bus\[*\]" ni $kept} {
                        lappend kept "$bus\[*\]"
                    }
                } else {
                    lappend kept $name
                }
            }
            set names $kept
        }
        set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells} $type]
        lappend parts "\[$query [braced $names]\]"
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[concat [join $parts { }]\]"
}

proc render_word {word} {
    set types {}
    if {[string is list $word]} {
        foreach item $word {
            lappend types [object_type $item]
        }
    }
    if {[llength $types] > 0 && "" ni $types} {
        foreach type $types {
            if {$type ni {Port Pin Instance Net Clock LibertyCell}} {
                error "no query for objects of type $type"
            }
        }
        return [render_objects $word]
    }
    return [list $word]
}

# One command, folded after 110 columns between words, and inside a long object list between names
proc render_call {call} {
    lassign $call command arguments
    set pieces [list $command]
    foreach argument $arguments {
        set word [render_word $argument]
        if {[string length $word] <= 100} {
            lappend pieces $word
            continue
        }
        set parts [split $word " "]
        lappend pieces "[lindex $parts 0] [lindex $parts 1]" {*}[lrange $parts 2 end]
    }
    set lines {}
    set line ""
    foreach piece $pieces {
        if {$line ne "" && [string length $line] + [string length $piece] > 109} {
            lappend lines "$line \\"
            set line "    $piece"
        } elseif {$line eq ""} {
            set line $piece
        } else {
            append line " " $piece
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

# Mean clock arrival beside the first budget that counts from each reference register
set described {}
proc reference_note {call} {
    lassign $call command arguments
    set index [lsearch -exact $arguments -reference_pin]
    if {$index < 0 || $command ni {set_input_delay set_output_delay}} {
        return ""
    }
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if {$clock in $::described} {
        return ""
    }
    lappend ::described $clock
    set means {}
    foreach corner [dict keys $::corners] {
        lappend means [format "%.3f ns %s" [mean_clock_arrival $clock $corner] $corner]
    }
    return "# $clock budgets count from the clock pin of the register nearest the tree's mean arrival,\n# which the flow's parasitic estimates put at [join $means { and }]"
}

# Output in the order of the source, with its comments; a comment above a constraint that did not run is left out
set header [list \
    "# arran_ttr, $mode mode, on the routed block" \
    "# Generated by scripts/write_sdc.tcl from $source_sdc on $database. Do not edit." \
    "# Objects and port budgets are written out as the source resolved them on that layout, so no file is sourced." \
    ""]
set lines $header
set pending {}
set blank 0
set number 0
set commands 0
foreach line [split $text "\n"] {
    incr number
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
        lappend lines {*}$pending
        set pending {}
        if {[lindex $lines end] ne ""} {
            lappend lines ""
        }
        continue
    }
    if {[string index $trimmed 0] eq "#"} {
        lappend pending $trimmed
        continue
    }
    if {[dict exists $::views_sdc::calls $number]} {
        lappend lines {*}$pending
        set pending {}
        foreach call [dict get $::views_sdc::calls $number] {
            set note [reference_note $call]
            if {$note ne ""} {
                lappend lines {*}[split $note "\n"]
            }
            lappend lines [render_call $call]
            incr commands
        }
        continue
    }
    if {[regexp {^[A-Za-z_:]+} $trimmed first] && [string trimleft $first :] in $::views_sdc::wrapped} {
        set pending {}
    } else {
        lappend lines {*}$pending
        set pending {}
    }
}
lappend lines {*}$pending

# Blank lines after dropped statements
set folded {}
foreach line $lines {
    if {$line eq "" && ([llength $folded] == 0 || [lindex $folded end] eq "")} continue
    lappend folded $line
}
set stream [open $target w]
puts $stream [string trimright [join $folded "\n"]]
close $stream
# The constraints as the timer holds them, for the check that reads the written file back
file mkdir $::env(VIEWS_OUT)/check
write_sdc -no_timestamp $::env(VIEWS_OUT)/check/arran_ttr_${mode}_source.sdc
puts "write_sdc: $target, $commands commands from $source_sdc"
