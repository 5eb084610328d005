# Patched logic copied into the routed base layout, then the changed nets routed

source $::env(ARRAN_FLOW)/eco_lib.tcl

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

# The edits connect some existing nets to cells far from their old wires, so a changed net with
# a pin outside its old guides is made again and routed whole (flow/eco_lib.tcl,
# ::arran_eco_remake_nets)
set ::arran_eco_remake_nets uncovered
::arran_eco_route $nets_before $::env(ARRAN_ECO_OUTPUT)
