# ECO stage: timing and electrical repair on the routed layout, then routing of the changed nets
#
# The flow's repairs work on estimates. On run F2 the worst setup path was a small gate driving a
# 355 fF net round the holdover log, which only the extracted layout showed. This stage reads the
# routed layout's extracted parasitics (flow/eco_extract.tcl), scales the capacitance per corner as
# the sign-off parasitics do, repairs slew, capacitance, setup and hold on them, and routes again
# only the nets whose pins changed or moved. Input: 5_3_fillcell.odb (routed, filled); output:
# 5_4_eco.odb. With ARRAN_ECO_REPORT set it only reports ARRAN_ECO_REPORT's database on its
# extracted parasitics, as the stage's check after repair.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set report_only [expr {[info exists ::env(ARRAN_ECO_REPORT)] && $::env(ARRAN_ECO_REPORT) ne ""}]
read_db [expr {$report_only ? $::env(ARRAN_ECO_REPORT) : "$::env(RESULTS_DIR)/5_3_fillcell.odb"}]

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
read_sdc $::env(ARRAN_SDC)
rename ::set_load {}
rename ::arran_set_load ::set_load
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
if {![info exists ::arran_cap_scale]} {
    error "ECO: the layer parasitics file sets no per-corner capacitance factors"
}

# The global router follows every change from here on, to route the changed nets again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Parasitics of the routed layout from flow/eco_extract.tcl's session (ARRAN_EXTRACT_SPEF), read
# at each corner with that corner's capacitance factor. Nets that repair changes take the layer
# estimates.
proc ::arran_read_spef {raw} {
    if {![file exists $raw]} {
        error "ECO: missing $raw"
    }
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        if {![dict exists $::arran_cap_scale $corner]} {
            error "ECO: no capacitance factor for corner $corner"
        }
        set scale [dict get $::arran_cap_scale $corner]
        set scaled [file rootname $raw]_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled} found] || $found != 1} {
            error "ECO: $raw has no '*C_UNIT 1 PF' line to scale"
        }
        read_spef -corner $corner $scaled
    }
}
proc ::arran_report {title} {
    puts "ECO: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
    }
}
::arran_read_spef $::env(ARRAN_EXTRACT_SPEF)
if {$report_only} {
    ::arran_report "routed layout after repair"
    exit
}
::arran_report "routed layout before repair"

# Each instance's master and place, and each net's pins with theirs, to find what repair touches
proc ::arran_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $cells
}
proc ::arran_nets {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set nets_before [::arran_nets]
set cells_before [::arran_cells]

# Slew, capacitance and fanout first, with the flow's margins; then setup by sizing and pin swaps
# only (the moves that build buffer trees from the global routes stopped on a net whose guides
# reach one of its pins, RSZ-0074, on run F1's routed database); then hold.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 -verbose

# Only new and resized cells move in legalisation: the others are locked for it
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved are routed again
set nets_after [::arran_nets]
set rerouted 0
set ::arran_rerouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend ::arran_rerouted $net
    incr rerouted
}
puts "ECO: nets to route again: $rerouted"


global_route -end_incremental -resistance_aware


proc ::arran_detailed_route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    puts "ECO: detailed routing left $markers markers"
}
::arran_detailed_route

# Antenna repair on the routed-again nets, each round routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    ::arran_detailed_route
    incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
    puts "ECO: antenna violations remain after $rounds rounds"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
