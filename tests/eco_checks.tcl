# The finishing round's electrical checks (flow/eco_checks.tcl) on a three-driver test netlist:
# a delay cell 0.5 fF over its 300 fF limit, one 0.9 fF under it and a buffer far under. The gate
# must fail on the first and pass without it, and the 1% margin must take the second.
# Run: openroad -no_init -exit tests/eco_checks.tcl (make check-eco-checks)

set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow/platforms/ihp-sg13g2
set here [file dirname [file normalize [info script]]]
set work [file join $here .. build eco_checks]
file mkdir $work
set netlist [file join $work t.v]
set stream [open $netlist w]
puts $stream {module t(input a, output y, output z, output w);
  wire n1, n2, n3;
  sg13g2_dlygate4sd3_1 \u_filter.code_reg[46] (.A(a), .X(n1));
  sg13g2_inv_1 i1(.A(n1), .Y(y));
  sg13g2_dlygate4sd3_1 d2(.A(a), .X(n2));
  sg13g2_inv_1 i2(.A(n2), .Y(z));
  sg13g2_buf_1 b3(.A(a), .X(n3));
  sg13g2_inv_1 i3(.A(n3), .Y(w));
endmodule}
close $stream

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_verilog $netlist
link_design t
create_clock -name c -period 5
set_load 0.2974 [get_nets n1]
set_load 0.2960 [get_nets n2]
set_load 0.1 [get_nets n3]
source [file join $here .. flow eco_checks.tcl]

set failures 0
proc expect {what ok} {
    if {$ok} {
        puts "eco_checks: $what: as expected"
    } else {
        puts "eco_checks: $what: NOT as expected"
        incr ::failures
    }
}
set names {}
foreach entry [::arran_check_listing capacitance 0.01] {
    lappend names [lindex $entry 0]
}
expect "1% margin takes both delay cells and not the buffer" \
    [expr {[lsort $names] eq [lsort {d2/X u_filter.code_reg[46]/X}]}]
expect "gate fails with a driver at 300.5 fF of 300 fF" [catch {::arran_electrical_gate} message]
puts "eco_checks: gate said: $message"
set_load 0.2900 [get_nets n1]
expect "gate passes with every driver under its limit" [expr {![catch {::arran_electrical_gate} message]}]
puts "eco_checks: gate said: $message"
expect "a listing that ends within the margin fails" [catch {::arran_check_listing capacitance 10.0 3}]
if {$failures > 0} {
    puts "eco_checks: $failures failed"
    exit 1
}
puts "eco_checks: passed"
