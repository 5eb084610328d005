# Deliberate test fault: the sample ring turned to R0, so its pins face away from its band
set placed build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb
read_db $placed
set ring [[ord::get_db_block] findInst {u_rx_front.u_ring.u_macro}]
# The floorplan fixes the macros (FIRM), and a fixed instance can't be turned
$ring setPlacementStatus PLACED
$ring setOrient R0
$ring setPlacementStatus FIRM
write_db $placed
