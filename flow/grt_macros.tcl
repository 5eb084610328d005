# Global route of the ECO rounds' changed nets: no Metal4 over an SRAM
#
# Over each SRAM, Metal4 is the macro's supply pins (4.42 um, every 8.84 um) and its obstructions
# between them, which leave slivers of 0.26 um. The global router counts tracks in those slivers,
# but no wire fits there. In run eco8 the first repair round routed a repaired net up across the
# lane 0 keystream buffer on Metal4, and detailed routing left 25 shorts between it and the
# macro's VDD and VSS pins after 16 passes. So the rounds' incremental global route gets no
# Metal4 capacity over any macro; the SRAMs' signal pins are on Metal2 at their edges, and Metal5
# still crosses them. Sourced after PRE_GLOBAL_ROUTE_TCL, before global_route -start_incremental.

set blocked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_global_routing_region_adjustment \
        [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
        -layer Metal4 -adjustment 1.0
    incr blocked
}
if {$blocked == 0} {
    error "grt_macros: no macro found to keep Metal4 off"
}
puts "ECO: Metal4 kept off $blocked macros for global route"
