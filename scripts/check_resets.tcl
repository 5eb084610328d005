# Raw reset ports in func mode: each may reach only the data input of its own domain's reset
# synchroniser, never a register's asynchronous clear or set, so that no register changes
# between its clock's edges when a reset is asserted

set database $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        puts "check_resets: missing $file"
        exit 1
    }
}
read_db $database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_sdc $sdc

# Each raw reset and the synchroniser that may take it
set allowed {
    core_rst_n u_core_reset.stage1
    bus_rst_n  u_bus_reset.stage1
    smp_rst_n  u_smp_reset.stage1
    sec_rst_n  u_sec_reset.stage1
}
set failures 0
foreach {port synchroniser} $allowed {
    set endpoints [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs enabled]
    if {[llength $endpoints] == 0} {
        puts "FAIL $port reaches no register"
        incr failures
        continue
    }
    set taken 0
    set stopped 0
    foreach pin $endpoints {
        set name [get_full_name $pin]
        set instance [get_cells -of_objects $pin]
        set cell [get_full_name $instance]
        set pin_name [get_property $pin lib_pin_name]

        # A gate whose path the case analysis cuts (the test-mode bypass) ends the trace there
        set clocked [llength [get_pins -quiet -of_objects $instance -filter "direction == input && lib_pin_name =~ *CLK*"]]
        if {!$clocked && $pin_name ni {RESET_B SET_B}} {
            incr stopped
            continue
        }
        if {([string match "${synchroniser}\$*" $cell] || $cell eq $synchroniser) && $pin_name eq "D"} {
            incr taken
            continue
        }
        puts "FAIL $port reaches $name"
        incr failures
    }
    if {$taken != 1} {
        puts "FAIL $port reaches the D input of $synchroniser $taken times, not once"
        incr failures
    }
    puts "note $port reaches [llength $endpoints] endpoints, $stopped of them gates that the test-mode case analysis cuts"
}
if {$failures > 0} {
    puts "check_resets: $failures failures"
    exit 1
}
puts "check_resets: each raw reset reaches only its own synchroniser's first stage"
