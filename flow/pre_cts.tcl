# Ahead of the clock tree: the link's core-reset synchroniser beside the link, the clock regions,
# the clock gates at their registers, then the scan chains

# u_core_reset_link is clocked by sec_clk but its input is core_rst_n, so the placer pulls it to
# that port, 1,400 um from every other sec_clk register in run F1, and the tree's longest branch
# ran to it (sec_clk skew 0.757 ns at the slow corner). Its two stages go beside the centre of
# the other sec_clk registers; the reset input is asynchronous and bounded only in length.
set block [ord::get_db_block]
set sum_x 0
set sum_y 0
set count 0
set synchroniser {}
foreach iterm [[$block findNet sec_clk] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match "u_core_reset_link.*" [$inst getName]]} {
        lappend synchroniser $inst
        continue
    }
    set location [$inst getLocation]
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
    incr count
}
# The ECO's patched RTL (the mended variant) has no such synchroniser: the link takes its
# reset from the sec_clk reset synchroniser alone. A netlist with any instance of it must show
# both its stages on sec_clk.
set in_netlist 0
foreach inst [$block getInsts] {
    if {[string match "u_core_reset_link.*" [$inst getName]]} {
        incr in_netlist
    }
}
if {$count == 0 || ($in_netlist > 0 && [llength $synchroniser] != 2)} {
    error "sec_clk: $count registers and [llength $synchroniser] synchroniser stages found"
}
if {$in_netlist == 0} {
    puts "sec_clk: the netlist has no core-reset synchroniser for the link, so none is moved"
}
set x [expr {$sum_x / $count}]
set y [expr {$sum_y / $count}]
foreach inst $synchroniser {
    puts [format "Moving %s from %s to (%.1f, %.1f) um" [$inst getName] [$inst getLocation] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Each clock pin on a net of its own region, so that no clock net crosses a macro
source $::env(ARRAN_FLOW)/clock_regions.tcl

# Each clock gate goes to the centre of the registers that it clocks. The placer weighs neither
# the gate's clock input nor its wide output net, so in run F4 a lane's gate could sit at the edge
# of its band, and the tree behind it spanned the band from there (core_clk 2.46 to 3.26 ns at
# the slow corner before the port buffer).
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    incr gates
}
puts "Clock gates moved to the centre of their registers: $gates"
detailed_placement

source $::env(ARRAN_FLOW)/scan_stitch.tcl
