# Functional mode of arran_ttr

# Core and bus clocks
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
set_clock_uncertainty -setup 0.2182 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# bus_clk is core_clk divided by two in the chip's clock controller with rising edges aligned, so
# the two are timed together: bus-to-core and core-to-bus paths get one core period.
create_clock -name bus_clk -period 14.5454 -waveform {0 7.2727} [get_ports bus_clk]
set_clock_uncertainty -setup 0.4364 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bus_clk]

# Sample clock from the RF front end
create_clock -name smp_clk -period 24.4379 [get_ports smp_clk]
set_clock_uncertainty -setup 0.7332 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# Keystream link clock from the security module
create_clock -name sec_clk -period 20.0 [get_ports sec_clk]
set_clock_uncertainty -setup 0.6 [get_clocks sec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sec_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronisers and clock gates work
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# A load on a supply port crashes the timer once the grid has made those ports, so only signal ports get one
set_load 0.020 [concat [all_inputs] [all_outputs]]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Samples, west edge
set smp_edge [at_mean_arrival smp_clk]
set smp_inputs [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -max 10.0 {*}$smp_edge $smp_inputs
set_input_delay -min 0.0 {*}$smp_edge $smp_inputs

# Keystream link, south edge
set sec_edge [at_mean_arrival sec_clk]
set ks_inputs [get_ports {ks_valid ks_chan[*] ks_data[*]}]
set ks_outputs [get_ports {ks_ready ks_room[*]}]
set_input_delay -max 10.0 {*}$sec_edge $ks_inputs
set_input_delay -min 0.0 {*}$sec_edge $ks_inputs
set_output_delay -max 9.0 {*}$sec_edge $ks_outputs
set_output_delay -min 0.0 {*}$sec_edge $ks_outputs

# AXI4-Lite and interrupt, north edge
set bus_edge [at_mean_arrival bus_clk]
set host_inputs [get_ports -filter "direction == input" {s_axi_*}]
set host_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay -max 8.0 {*}$bus_edge $host_inputs
set_input_delay -min 0.0 {*}$bus_edge $host_inputs
set_output_delay -max 8.0 {*}$bus_edge $host_outputs
set_output_delay -min 0.0 {*}$bus_edge $host_outputs

# Time of day, east edge
set core_edge [at_mean_arrival core_clk]
set time_outputs [get_ports {ts_tod[*] ts_pps ts_steer}]
set_output_delay -max 3.5 {*}$core_edge $time_outputs
set_output_delay -min 0.0 {*}$core_edge $time_outputs

# Scan ports, north edge. Every chain starts and ends among the bus_clk flops beside these
# pins, so their functional budget counts from the bus clock.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -max 8.0 {*}$bus_edge $scan_inputs
set_input_delay -min 0.0 {*}$bus_edge $scan_inputs
set_output_delay -max 8.0 {*}$bus_edge $scan_outputs
set_output_delay -min 0.0 {*}$bus_edge $scan_outputs

# Lockup latches carry only shift data between trees. scan_en is held at 0 here, so every scan
# flop takes its D input, and a path through a latch output ends on an unselected SI pin of a flop
# on another tree. Such a path crosses between clocks and carries no function, so, as for the
# other crossings, only its length is bounded, by the crossings' 7.0 ns, and its hold check is
# dropped. The latches exist once the chains are stitched, ahead of the clock tree.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set lockup_outputs [get_pins -of_objects $lockup_latches -filter "direction == output"]
    # Bound on the unselected shift path from each lockup latch to the next tree's first flop
    set_max_delay 7.0 -ignore_clock_latency -through $lockup_outputs
    # That shift path has no hold relation in func mode; shift mode keeps and repairs its hold
    set_false_path -hold -through $lockup_outputs
}

# Asynchronous resets

# core_rst_n is asserted asynchronously and released through the core_clk reset synchroniser, so only its length is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to core_clk, since assertion is asynchronous
set_false_path -hold -from [get_ports core_rst_n]

# bus_rst_n is asserted asynchronously and released through the bus_clk reset synchroniser, so only its length is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports bus_rst_n]
# bus_rst_n has no hold relation to bus_clk, since assertion is asynchronous
set_false_path -hold -from [get_ports bus_rst_n]

# smp_rst_n is asserted asynchronously and released through the smp_clk reset synchroniser, so only its length is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports smp_rst_n]
# smp_rst_n has no hold relation to smp_clk, since assertion is asynchronous
set_false_path -hold -from [get_ports smp_rst_n]

# sec_rst_n is asserted asynchronously and released through the sec_clk reset synchroniser, so only its length is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports sec_rst_n]
# sec_rst_n has no hold relation to sec_clk, since assertion is asynchronous
set_false_path -hold -from [get_ports sec_rst_n]

# Crossings between asynchronous clocks

# core_clk to smp_clk: the ring read pointer crosses as a Gray count, and the epoch length as held data behind a toggle, so the path is bounded to 7 ns
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# core_clk to smp_clk: the receiving synchroniser absorbs any hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# smp_clk to core_clk: the ring write pointer crosses as a Gray count, and the epoch tick as a toggle, so the path is bounded to 7 ns
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# smp_clk to core_clk: the receiving synchroniser absorbs any hold relation
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# core_clk to sec_clk: the keystream read counts cross as Gray counts, and channel restarts as toggles, so the path is bounded to 7 ns
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sec_clk]
# core_clk to sec_clk: the receiving synchroniser absorbs any hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sec_clk]

# sec_clk to core_clk: the keystream write counts and the dropped-word count cross as Gray counts, so the path is bounded to 7 ns
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks sec_clk] -to [get_clocks core_clk]
# sec_clk to core_clk: the receiving synchroniser absorbs any hold relation
set_false_path -hold -from [get_clocks sec_clk] -to [get_clocks core_clk]
