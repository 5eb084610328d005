# Liberty timing views of arran_ttr at one corner

foreach name {VIEWS_DB VIEWS_OUT VIEWS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_liberty: $name is not set"
    }
}
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set modes {func shift}
set corner $::env(VIEWS_CORNER)
set out [file normalize $::env(VIEWS_OUT)]

# Each mode in sessions of its own: first the flat port timing (VIEWS_FLAT), which
# scripts/compare_liberty.py checks the view against and whose driving-cell delays the view takes out, then the view
if {![info exists ::env(VIEWS_MODE)] || $::env(VIEWS_MODE) eq ""} {
    foreach mode $modes {
        set ::env(VIEWS_MODE) $mode
        set ::env(VIEWS_FLAT) $out/arran_ttr_${mode}_$corner.flat.rpt
        exec openroad -no_init -exit -threads 2 $script >@ stdout 2>@ stderr
        set ::env(VIEWS_FLAT) ""
        exec openroad -no_init -exit -threads 2 $script >@ stdout 2>@ stderr
    }
    exit
}
set mode $::env(VIEWS_MODE)
set flat [expr {[info exists ::env(VIEWS_FLAT)] ? $::env(VIEWS_FLAT) : ""}]
if {$mode ni $modes} {
    error "write_liberty: mode $mode is none of $modes"
}

# Kit libraries of the corner. The kit characterises its SRAMs' fast corner at -55 C.
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    error "write_liberty: corner $corner is none of [dict keys $corners]"
}
lassign [dict get $corners $corner] stdcell_corner sram_corner
set sdc $root/[expr {[info exists ::env(SOURCE_ROOT)] ? $::env(SOURCE_ROOT) : "."}]/constraints/$mode.sdc
set spef $out/arran_ttr_$corner.spef
set database [file normalize $::env(VIEWS_DB)]
foreach file [list $database $sdc $spef] {
    if {![file exists $file]} {
        error "write_liberty: missing $file"
    }
}

read_db $database
set block [ord::get_db_block]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell_corner.lib]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $macro_masters] {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        error "write_liberty: missing $library"
    }
    read_liberty $library
}

# Inputs by content, so that a view and its flat report are seen to come from the same files
set inputs {}
foreach {kind file} [list database $database sdc $sdc spef $spef script $script {*}[concat {*}[lmap library $libraries {list liberty [file normalize $library]}]]] {
    lappend inputs "input $kind $file [lindex [exec sha256sum $file] 0]"
}

# The clock ports lose their driving cell, since write_timing_model counts its delay into every
# arc. The data ports keep theirs in the view session, as in the flat report: the timer puts a
# driven pin's net delay inside the driving cell's arc, while from a pin held only to a slew it
# gives the same net a wire delay and a slower slew at its loads, tens of picoseconds apart on a
# long pin net. write_timing_model sets the ports' loads aside, so the view session carries each
# data input's load on its pin's node in a copy of the parasitics, and the driving cell sees the
# flat report's load. A view's arcs start at the pins, where the chip's own drivers end, so each
# data pin's driving-cell arc delay, which the flat report gives, is taken out of the view's
# checks after write_timing_model. The flat report times its paths from the pins. Output loads
# are kept for the flat report only.
set port_loads [dict create]
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
    if {[llength [all_clocks]] == 0} {
        error "write_liberty: set_driving_cell ahead of the clocks"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports] > 0} {
        ::views_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
rename ::set_load ::views_set_load
proc ::set_load {args} {
    if {[llength $args] != 2} {
        error "write_liberty: set_load with options ($args) is not recorded"
    }
    lassign $args value ports
    foreach port $ports {
        dict set ::port_loads [get_full_name $port] $value
    }
    ::views_set_load {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
rename ::set_load {}
rename ::views_set_load ::set_load
# The view session reads the parasitics with each data input's load on its pin's node
proc loaded_spef {spef out} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [$clock sources] {get_full_name $source}]
    }
    set loads [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        # A pin that reaches no cell, such as the unused low address bits, has no parasitics
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} continue
        if {$name ni $clock_ports && [dict exists $::port_loads $name] && [dict get $::port_loads $name] != 0} {
            dict set loads $name [dict get $::port_loads $name]
        }
    }
    set unit ""
    set names [dict create]
    set added [dict create]
    set net_line -1
    set lines {}
    set in_cap 0
    set stream [open $spef]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)\s*$} $line -> factor scale]} {
            set unit [expr {$factor * ($scale eq "PF" ? 1.0 : 1e-3)}]
        } elseif {[regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set names "*$index" $name
        } elseif {[regexp {^\*D_NET\s} $line]} {
            set net_line [llength $lines]
            set in_cap 0
        } elseif {[string match {\*CAP*} $line]} {
            set in_cap 1
        } elseif {[string match {\**} $line]} {
            set in_cap 0
        } elseif {$in_cap && [regexp {^(\d+)\s+(\S+)\s+([-0-9.eE+]+)\s*$} $line -> number node value]} {
            set port [expr {[dict exists $names $node] ? [dict get $names $node] : $node}]
            if {[string first ":" $node] < 0 && [dict exists $loads $port]} {
                if {$unit eq "" || $net_line < 0 || [dict exists $added $port]} {
                    error "write_liberty: pin node $port in $spef read out of place"
                }
                set extra [expr {[dict get $loads $port] / $unit}]
                set line "$number $node [expr {$value + $extra}]"
                lassign [lindex $lines $net_line] keyword net total
                lset lines $net_line "$keyword $net [expr {$total + $extra}]"
                dict set added $port 1
            }
        }
        lappend lines $line
    }
    close $stream
    foreach port [dict keys $loads] {
        if {![dict exists $added $port]} {
            error "write_liberty: no node of data input $port in $spef, to carry its load"
        }
    }
    set copy $out/arran_ttr_view_loaded_[pid].spef
    set stream [open $copy w]
    puts $stream [join $lines "\n"]
    close $stream
    puts "write_liberty: [dict size $added] data inputs' loads added to their pins' nodes in a copy of $spef"
    return $copy
}
if {$flat eq ""} {
    set copy [loaded_spef $spef $out]
    read_spef $copy
    file delete $copy
} else {
    read_spef $spef
}
suppress_message STA 1010

if {$flat eq ""} {
    # Each data pin's driving-cell arc delay from the flat report's pass without derates, which must
    # come from the same inputs: per pin, transition and side, the delay of its "(in)" line
    set report $out/arran_ttr_${mode}_$corner.flat.rpt
    if {![file exists $report]} {
        error "write_liberty: missing $report, which gives the pins' driving-cell delays"
    }
    set stream [open $report]
    set title [gets $stream]
    set report_inputs {}
    set section header
    set pin_delays [dict create]
    set side ""
    while {[gets $stream line] >= 0} {
        if {$section eq "header"} {
            if {[string match "input *" $line]} {
                lappend report_inputs $line
            } elseif {[string match "pass *" $line]} {
                set section other
            }
        }
        if {$line eq "pass none"} {
            set section none
        } elseif {$section ne "none"} {
            continue
        } elseif {[string match "output *" $line] || $line eq "latency"} {
            break
        } elseif {[regexp {^Path Type: (min|max)$} $line -> side]} {
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) ([\^v]) (\S+) \(in\)$} $line -> delay at marker port]} {
            if {$side eq ""} {
                error "write_liberty: $report has an input pin line before a path type"
            }
            set key [list $port [expr {$marker eq "^" ? "rise" : "fall"}] $side]
            if {[dict exists $pin_delays $key] && abs([dict get $pin_delays $key] - $delay) > 1e-5} {
                error "write_liberty: $report gives $key two driving-cell delays"
            }
            dict set pin_delays $key $delay
            set side ""
        }
    }
    close $stream
    if {$title ne "flat arran_ttr $mode $corner" || $report_inputs ne $inputs} {
        error "write_liberty: $report comes from other inputs"
    }
    if {[dict size $pin_delays] == 0} {
        error "write_liberty: $report gives no driving-cell delays in its pass without derates"
    }

    set view $out/arran_ttr_${mode}_$corner.lib
    write_timing_model -library_name arran_ttr_${mode}_$corner -cell_name arran_ttr $view

    # The timer lists the supply ports as inputs: they become supply pins of the kit's supply names
    set supplies {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set supplies [$bterm getName] [$bterm getSigType]
        }
    }
    set stream [open $view]
    set lines [split [read $stream] "\n"]
    close $stream

    # write_timing_model subtracts each output's own wire load from its table, so the chip would
    # time an output as if that wire were not there. Every output table is read again at the
    # load plus that wire load (the pin's capacitance in the view), linear between points.
    proc at_load {loads values load} {
        set last [expr {[llength $loads] - 1}]
        for {set point 1} {$point < $last && $load > [lindex $loads $point]} {incr point} {}
        set load1 [lindex $loads $point-1]
        set load2 [lindex $loads $point]
        set value1 [lindex $values $point-1]
        set value2 [lindex $values $point]
        return [format %.5f [expr {$value1 + ($value2 - $value1) * ($load - $load1) / ($load2 - $load1)}]]
    }
    set fixed {}
    set pin ""
    set direction ""
    set wire_load ""
    set table ""
    set loads {}
    set supply_count 0
    set shifted 0
    set timing_type ""
    set constraint ""
    set moved_checks 0
    for {set number 0} {$number < [llength $lines]} {incr number} {
        set line [lindex $lines $number]
        if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin]} {
            set direction ""
            set wire_load ""
            if {[dict exists $supplies $pin]} {
                set body [lrange $lines $number+1 $number+3]
                if {$body ne [list "$indent  direction : input;" "$indent  capacitance : 0.0000;" "$indent\}"]} {
                    error "write_liberty: supply pin $pin is written in an unexpected form"
                }
                set type [expr {[dict get $supplies $pin] eq "POWER" ? "primary_power" : "primary_ground"}]
                lappend fixed "${indent}pg_pin(\"$pin\") \{" "$indent  voltage_name : $pin;" \
                    "$indent  pg_type : $type;" "$indent\}"
                incr number 3
                incr supply_count
                continue
            }
        } elseif {[regexp {^\s*direction : (\w+);$} $line -> value] && $pin ne ""} {
            set direction $value
        } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> timing_type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\) \{$} $line -> constraint template]} {
            if {$template ne "scalar" || $direction ne "input"} {
                error "write_liberty: a $template constraint on $direction pin $pin, at line [expr {$number + 1}]"
            }
        } elseif {[regexp {^(\s*)values\("([^",]+)"\);$} $line -> indent value] && $constraint ne ""} {
            # The check less the driving cell's arc: a setup needs that much less from the pin, a hold more
            switch -glob -- $timing_type {
                setup_* { set side max; set sign -1 }
                hold_* { set side min; set sign 1 }
                default { error "write_liberty: check $timing_type on $pin is neither setup nor hold" }
            }
            set key [list $pin $constraint $side]
            if {![dict exists $pin_delays $key]} {
                error "write_liberty: the flat report gives no driving-cell delay for $key"
            }
            set line "${indent}values(\"[format %.5f [expr {$value + $sign * [dict get $pin_delays $key]}]]\");"
            set constraint ""
            incr moved_checks
        } elseif {[regexp {^\s*capacitance : ([0-9.]+);$} $line -> value] && $direction eq "output"} {
            set wire_load $value
        } elseif {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+);$} $line -> voltage]} {
            lappend fixed $line
            dict for {name type} $supplies {
                lappend fixed "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
            }
            continue
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(template_\d+\) \{$} $line -> table]} {
            if {$direction ne "output" || $wire_load eq ""} {
                error "write_liberty: a table over load outside an output pin, at line [expr {$number + 1}]"
            }
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> axis] && $table ne ""} {
            set loads [split [string map {" " ""} $axis] ","]
        } elseif {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent row] && $table ne ""} {
            set values [split $row ","]
            if {[llength $values] != [llength $loads] || [llength $loads] < 2} {
                error "write_liberty: table $table of $pin has [llength $values] values over [llength $loads] loads"
            }
            set line "${indent}values(\"[join [lmap load $loads {at_load $loads $values [expr {$load + $wire_load}]}] ,]\");"
            set table ""
            incr shifted
        }
        lappend fixed $line
    }
    if {$supply_count != [dict size $supplies]} {
        error "write_liberty: $supply_count of [dict size $supplies] supply pins found in $view"
    }
    set stream [open $view w]
    puts -nonewline $stream [join $fixed "\n"]
    close $stream

    set stream [open $out/arran_ttr_${mode}_$corner.source w]
    puts $stream [join $inputs "\n"]
    close $stream
    if {$moved_checks == 0} {
        error "write_liberty: no input check found in $view"
    }
    puts "write_liberty: $view ($shifted output tables read at their wire load, $moved_checks input checks less their pin's driving-cell delay, $supply_count supply pins)"
    exit
}

# Flat port timing on the same database, constraints and parasitics. Each input gets, per start
# transition, the path with the largest setup and hold requirement at each capture clock edge and
# its paths to outputs; each output its latest and earliest path from the registers; each clock its
# latency. The first pass keeps the SDC's derates, the second drops them as write_timing_model does.
proc ns {seconds} {
    format %.5f [sta::time_sta_ui $seconds]
}
proc report_ends {stream ends} {
    if {[llength $ends] == 0} {
        puts $stream "No paths found."
        return
    }
    flush $stream
    sta::redirect_file_append_begin $::flat
    sta::report_path_ends $ends
    sta::redirect_file_end
}
proc flat_pass {stream derate} {
    puts $stream "pass $derate"
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [$clock sources] {get_full_name $source}]
    }
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
        if {$port in $clock_ports} continue
        foreach edge {rise fall} {
            puts $stream "input $port $edge"
            set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1]

            # Requirement as write_timing_model takes it, to keep the largest of each group
            set kept [dict create]
            set outputs {}
            foreach end $ends {
                if {[$end is_output_delay]} {
                    lappend outputs [$end pin]
                    continue
                }
                set side [$end min_max]
                set edge_of [$end target_clk_edge]
                if {$edge_of eq "NULL"} {
                    set group "$side bound"
                    set requirement 0
                } else {
                    set group "$side [get_name [$edge_of clock]] [$edge_of transition]"
                    set data [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set requirement [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
                }
                if {![dict exists $kept $group] || $requirement > [lindex [dict get $kept $group] 0]} {
                    dict set kept $group [list $requirement $end]
                }
            }
            set selected [lmap {group entry} $kept {lindex $entry 1}]
            report_ends $stream $selected

            # A bound set with -ignore_clock_latency shows no capture clock, so its latency follows
            foreach end $selected {
                if {[$end is_path_delay] && [$end target_clk_path] ne "NULL"} {
                    set edge_of [$end target_clk_edge]
                    puts $stream "target [get_full_name [$end pin]] [$end min_max] [get_name [$edge_of clock]] [$edge_of transition] [ns [$end target_clk_delay]]"
                }
            }

            # Paths through to outputs, the latest for each output transition. Each search frees
            # the path ends of the one before, so these come after the others are written.
            if {[llength $outputs] > 0} {
                foreach to_edge {rise fall} {
                    set through [find_timing_paths -${edge}_from [get_ports $port] -${to_edge}_to $outputs \
                                     -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
                    if {[llength $through] > 0} {
                        report_ends $stream $through
                    }
                }
            }
        }
    }

    # Outputs from the registers, since an input's paths through to an output carry that input's delay
    foreach to_edge {rise fall} {
        set by_output [dict create]
        foreach end [find_timing_paths -from [all_registers] -${to_edge}_to [all_outputs] -path_delay min_max \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            dict lappend by_output [get_full_name [$end pin]] $end
        }
        foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
            puts $stream "output $port $to_edge"
            report_ends $stream [expr {[dict exists $by_output $port] ? [dict get $by_output $port] : {}}]
        }
    }
    puts $stream "latency"
    flush $stream
    sta::redirect_file_append_begin $::flat
    report_clock_latency -include_internal_latency -digits 5
    sta::redirect_file_end
}

sta::set_report_path_format full
sta::set_report_path_digits 5
sta::set_report_path_fields 0 0 0 0 0 0 0 0
sta::set_report_path_no_split 1
# The timer's reports append to the same file, so this channel appends too and is flushed ahead of each
close [open $flat w]
set stream [open $flat a]
puts $stream "flat arran_ttr $mode $corner"
puts $stream [join $inputs "\n"]
set clock_ports {}
foreach clock [all_clocks] {
    set sources [lmap source [$clock sources] {get_full_name $source}]
    lappend clock_ports {*}$sources
    puts $stream "clock [get_name $clock] period [ns [$clock period]] waveform [lmap time [$clock waveform] {ns $time}] sources $sources"
}
dict for {port value} $port_loads {
    puts $stream "load $port $value"
}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port ni $clock_ports} {
        set pin [get_ports $port]
        puts $stream "slew $port [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {format %.5f [get_property $pin $property]}]"
    }
}
flat_pass $stream sdc
unset_timing_derate
flat_pass $stream none
puts $stream "end"
close $stream
puts "write_liberty: flat report $flat"
