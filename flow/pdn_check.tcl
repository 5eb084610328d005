# Every supply pin on its net, and every net's grid joined to its pins

set block [ord::get_db_block]
set unconnected {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected] > 0} {
    puts [join [lrange $unconnected 0 19] "\n"]
    error "[llength $unconnected] supply pins are not on a supply net"
}

# Before placement only the macros can be judged on the grid
set scope [expr {$unplaced > 0 ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    check_power_grid -net $net {*}$scope -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
