# Patched logic copied into the routed base layout, then the changed nets routed

source $::env(ARRAN_FLOW)/eco_lib.tcl

::arran_eco_open $::env(ARRAN_ECO_INPUT) $::env(ARRAN_SDC)
remove_fillers
set nets_before [::arran_eco_nets]
set cells_before [::arran_eco_cells]

# Edits from the comparison of the base layout's netlist with the patched synthesis
source $::env(ARRAN_FLOW)/../eco/apply.tcl
::arran_functional_apply $::env(ARRAN_ECO_EDITS)

::arran_eco_legalise $cells_before
::arran_eco_route $nets_before $::env(ARRAN_ECO_OUTPUT)
