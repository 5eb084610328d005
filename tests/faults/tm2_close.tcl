# Deliberate test fault: an 8 um TopMetal2 line 3 um from a supply strap over 200 um
set placed build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb
if {[info exists ::env(FAULT_DB)]} {
    set placed $::env(FAULT_DB)
}
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set net [$block findNet VSS]

# First horizontal TopMetal2 strap of VSS
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
            set strap $box
            break
        }
    }
    if {[info exists strap]} break
}
set x1 [expr {[$strap xMin] + round(100 * $dbu)}]
set y1 [expr {[$strap yMax] + round(3 * $dbu)}]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer $x1 $y1 [expr {$x1 + round(200 * $dbu)}] [expr {$y1 + round(8 * $dbu)}] STRIPE
write_db $placed
