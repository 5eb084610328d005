# Pin places for a variant that holds the base's outline (the mended variant, Makefile): every
# port takes its place from the base's pin placement, so that the variant's pins are the base's,
# and place_pins then moves none. Stands in for flow/io_pins.tcl there.

set block [ord::get_db_block]
source $::env(ARRAN_PIN_PLACEMENT)
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} {
        error "io_pins_held: port [$bterm getName] has no place in $::env(ARRAN_PIN_PLACEMENT)"
    }
}
puts "io_pins_held: every port placed as in $::env(ARRAN_PIN_PLACEMENT)"
