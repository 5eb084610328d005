# Half-perimeter wire length of a placed database, by the units that each net joins
#
#   UNIT_WIRE_DB=build/.../3_place.odb openroad -no_init -exit scripts/unit_wire.tcl
#
# A net is counted inside a unit (in:UNIT) when all its cells belong to that unit, across two
# units or a unit and a macro (x:A,B) when it joins those two, and as multi when it joins more.
# Cells are given to units as flow/units.tcl does; "other" is a cell of no unit.

read_db $::env(UNIT_WIRE_DB)
source [file join [file dirname [info script]] .. flow units.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set owner [dict create]
dict for {unit insts} [::arran_unit_cells] {
    foreach inst $insts {
        dict set owner [$inst getName] $unit
    }
}
set length [dict create]
set count [dict create]
set total 0.0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set units {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[[$inst getMaster] isBlock]} {
            lappend units macro
        } elseif {[dict exists $owner [$inst getName]]} {
            lappend units [dict get $owner [$inst getName]]
        } else {
            lappend units other
        }
    }
    if {[llength $xs] < 2} continue
    set wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set units [lsort -unique $units]
    switch [llength $units] {
        1 {set key "in:[lindex $units 0]"}
        2 {set key "x:[join $units ,]"}
        default {set key multi}
    }
    dict set length $key [expr {([dict exists $length $key] ? [dict get $length $key] : 0.0) + $wire}]
    dict incr count $key
    set total [expr {$total + $wire}]
    incr nets
}
if {$nets == 0} {
    error "Unit wire: no signal net with two cells in $::env(UNIT_WIRE_DB)"
}
puts [format "Unit wire: %d nets, %.3f m half-perimeter" $nets [expr {$total / 1e6}]]
foreach {key wire} [lsort -stride 2 -index 1 -real -decreasing $length] {
    puts [format "%-28s %7d nets %8.3f m %7.1f um each" $key [dict get $count $key] [expr {$wire / 1e6}] \
        [expr {$wire / [dict get $count $key]}]]
}
