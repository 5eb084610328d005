# Patched logic copied into the routed base layout, then the changed nets routed

source $::env(ARRAN_FLOW)/eco_lib.tcl

# Detailed routing of this many changed nets runs for hours, so the routed database is kept after
# global route and after each call of eight passes, and a run on the same inputs resumes from
# it (eco.mk). A call starts its passes afresh on the wires of the one before.
#
# The edits connect some existing nets to cells far from their old wires, so a changed net with a
# pin outside its old guides is made again and routed whole (flow/eco_lib.tcl,
# ::arran_eco_remake_nets)
set ::arran_eco_remake_nets uncovered

# The macro ends' supply via stacks block most tracks at four corners, the ring's east end and
# the history macro's west end, which global route does not see. Routed with their full capacity,
# they held 459 of the 466 markers left after pass 6 of run eco4, so they are given 30% less.
# Global route then leaves some overflow rather than move unchanged nets, and detailed routing
# clears it (trial cornerB: no marker left after pass 7).
set ::arran_eco_crowded {{690 790 760 850} {690 950 760 1010} {1230 740 1300 800} {1230 600 1300 670}}
set ::arran_eco_global_route_options -allow_congestion
set checkpoint $::env(ARRAN_ECO_CHECKPOINT)
if {[file exists $checkpoint]} {
    puts "ECO: resuming from $checkpoint"
    ::arran_eco_open $checkpoint $::env(ARRAN_SDC)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    set stream [open $checkpoint.calls]
    lassign [read $stream] call best
    close $stream
} else {
    ::arran_eco_open $::env(ARRAN_ECO_INPUT) $::env(ARRAN_SDC)
    remove_fillers
    set nets_before [::arran_eco_nets]
    set cells_before [::arran_eco_cells]

    # Edits from the comparison of the base layout's netlist with the patched synthesis
    source $::env(ARRAN_FLOW)/../eco/apply.tcl
    ::arran_functional_apply $::env(ARRAN_ECO_EDITS)

    # A register that synthesis named otherwise keeps its place and wires under its new name, so
    # the signatures taken before the edits follow the rename, and only nets whose pins changed
    # are routed again
    set renamed [dict create {*}$::arran_functional_renamed]
    if {[dict size $renamed] > 0} {
        set following [dict create]
        dict for {net pins} $nets_before {
            set pins_now {}
            foreach pin $pins {
                set fields [split $pin /]
                set inst [join [lrange $fields 0 end-4] /]
                if {[dict exists $renamed $inst]} {
                    set pin [join [list [dict get $renamed $inst] {*}[lrange $fields end-3 end]] /]
                }
                lappend pins_now $pin
            }
            dict set following $net [lsort $pins_now]
        }
        set nets_before $following
        dict for {old new} $renamed {
            if {[dict exists $cells_before $old]} {
                dict set cells_before $new [dict get $cells_before $old]
                dict unset cells_before $old
            }
        }
    }
    puts "ECO: [dict size $renamed] renamed registers kept in place"

    ::arran_eco_legalise $cells_before
    ::arran_eco_global_route $nets_before
    set call 0
    set best ""
    write_db $checkpoint.partial
    file rename -force $checkpoint.partial $checkpoint
    set stream [open $checkpoint.calls w]
    puts $stream [list $call $best]
    close $stream
}

set stem [file rootname [file tail $::env(ARRAN_ECO_OUTPUT)]]
while {1} {
    incr call
    lassign [::arran_eco_detailed_route ${stem}_drc_call$call 8] markers text
    write_db $checkpoint.partial
    file rename -force $checkpoint.partial $checkpoint
    set stream [open $checkpoint.calls w]
    puts $stream [list $call [expr {$best eq "" ? $markers : min($best, $markers)}]]
    close $stream
    if {$markers == 0} {
        break
    }
    # A call that leaves no fewer markers than the one before gives them one more try, with
    # their signal nets routed again on new guides (run eco13: two shorts of one net with the
    # history macro's VDD pins on Metal4 stayed through call 1, and call 2 left four)
    if {$best ne "" && $markers >= $best} {
        ::arran_eco_route_again ${stem}_drc_call$call $markers $text
        break
    }
    set best $markers
}
::arran_eco_complete $stem $::env(ARRAN_ECO_OUTPUT)
