# Scan shift mode of arran_ttr

# One test clock reaches all four clock ports
create_clock -name test_clk -period 40.0 [get_ports {core_clk bus_clk smp_clk sec_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is on, so every chain shifts
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so the reset synchronisers are bypassed and every clock gate is open
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# A load on a supply port crashes the timer once the grid has made those ports, so only signal ports get one
set_load 0.020 [concat [all_inputs] [all_outputs]]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Every other port against the test clock
set test_edge [at_mean_arrival test_clk]
set clock_ports [get_ports {core_clk bus_clk smp_clk sec_clk}]
set mode_ports [get_ports {scan_en test_mode}]
set test_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[lsearch -exact [concat $clock_ports $mode_ports] $port] < 0} {
        lappend test_inputs $port
    }
}
set_input_delay -max 12.0 {*}$test_edge $test_inputs
set_input_delay -min 0.0 {*}$test_edge $test_inputs
set_output_delay -max 12.0 {*}$test_edge [all_outputs]
set_output_delay -min 0.0 {*}$test_edge [all_outputs]
