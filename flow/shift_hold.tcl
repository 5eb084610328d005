# Hold repair in scan shift, on the database after the tree
#
# In shift one test clock drives all four trees, so paths between trees (synchroniser first
# stages, lockup hops, reset bypasses) get a hold check that the functional constraints leave
# out. The functional session cannot hold both modes, so this session reads the shift
# constraints alone. Every path it can touch is a crossing or a scan path in func mode.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# The SDC loads every port, and a load on the grid's supply ports crashes the timer
set ::clock_tree_built 1
rename ::set_load ::arran_set_load
proc ::set_load {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_property $port direction] ni {power ground}} {
            lappend ports $port
        }
    }
    ::arran_set_load {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(ARRAN_SHIFT_SDC)
rename ::set_load {}
rename ::arran_set_load ::set_load
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Shift mode before repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement

puts "Shift mode after repair"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
