# Trial f6b, not in the flow: clock gates cloned by place ahead of the tree stage's preparation.
# Run as the tree stage's PRE_CTS_TCL on make's command line:
#   make cts FLOW_VARIANT=f6b PRE_CTS_TCL=$PWD/flow/clone_gates.tcl
# It clones, then sources flow/pre_cts.tcl, whose gate centring then places each copy at the
# centre of its registers. Its result is in the record "Run F6: placement without the bands";
# it ran on 029b8cb's flow/pre_cts.tcl, before the clock regions (flow/clock_regions.tcl), which
# give each gate a copy for each region instead.

set block [ord::get_db_block]

# Clock gates are cloned where their registers spread. Placed without the unit bands (run F6), the
# filter's gate clocked 1,525 registers over 1,190 by 1,280 um and each lane's gate 1,174 over up
# to 1,900 um, so the tree behind one gate spanned the block: its upper nets were 1.2 to 1.4 mm
# long, and their routed delay, which the tree stage does not see, broke hold by up to 1.35 ns at
# global route. A gate's registers are halved along the longer side of their box until each
# group spans at most gate_span um or holds fewer than 2 * gate_group registers; every group but
# the first gets a copy of the gate on the same clock, enable and test enable. The copies are
# logically the same gate, so the registers see the same enable on the same clock edge.
set gate_span 300.0
set gate_group 8
proc sink_groups {sinks span group} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {max($width, $height) <= $span || [llength $sinks] < 2 * $group} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span $group] \
        [sink_groups [lrange $sorted $half end] $span $group]]
}
set gate_cells [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] sg13g2_slgcp_1]
set cloned 0
set copies 0
foreach entry $gate_cells {
    set inst [lindex $entry 0]
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} continue
    set groups [sink_groups $sinks $gate_span $gate_group]
    if {[llength $groups] < 2} continue
    incr cloned
    set index 0
    foreach members [lrange $groups 1 end] {
        incr index
        set name "[$inst getName]_clone_$index"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach iterm [$inst getITerms] {
            if {$iterm eq $output || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set branch [odb::dbNet_create $block "${name}_gclk"]
        $branch setSigType CLOCK
        [$copy findITerm GCLK] connect $branch
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts [format "Clock gate %s: %d registers in %d groups" [$inst getName] [llength $sinks] [llength $groups]]
}
puts "Clock gates cloned: $cloned gates, $copies copies"

source $::env(ARRAN_FLOW)/pre_cts.tcl
