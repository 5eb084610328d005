# Deliberate test fault: lane 1's cells shifted 900 um west, out of their band
set placed build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb
read_db $placed
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match {u_rx_front.g_lane\\\[1\\\].*} [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 900000}] $y
    incr moved
}
if {$moved == 0} {
    error "no lane 1 register found to move"
}
write_db $placed
