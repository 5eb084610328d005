# The finishing round's electrical check: the finished layout on its extraction, in the mode of
# ARRAN_SDC, fails if the timer's full listing has a pin over its slew or capacitance limit at
# any corner (flow/eco_checks.tcl). Inputs: ARRAN_ECO_REPORT (database), ARRAN_EXTRACT_SPEF.

source $::env(ARRAN_FLOW)/eco_lib.tcl
source $::env(ARRAN_FLOW)/eco_checks.tcl

::arran_eco_open $::env(ARRAN_ECO_REPORT) $::env(ARRAN_SDC)
::arran_eco_parasitics $::env(ARRAN_EXTRACT_SPEF)
puts "ECO: slew and capacitance of [file tail $::env(ARRAN_ECO_REPORT)] in [file tail $::env(ARRAN_SDC)]"
::arran_electrical_gate
