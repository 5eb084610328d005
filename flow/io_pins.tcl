# Pin edges by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x2 [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        error "No port matches $patterns"
    }
    return $names
}

# Samples on the west edge, clear of the key-fuse keep-out's routing blockage
set die_y1 [expr {[[$block getDieArea] yMin] / double($dbu)}]
set die_y2 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set_io_pin_constraint -region left:[expr {$core_y1 + 320.0}]-[expr {$die_y2 - 20.0}] \
    -pin_names [ports_matching {smp_*}]

# Keystream link on the south edge, east of the key-fuse bank
set_io_pin_constraint -region bottom:400-[expr {$die_x2 - 20.0}] \
    -pin_names [ports_matching {sec_clk sec_rst_n ks_*}]

# Host, test and clock ports on the north edge, core and bus clocks side by side
set_io_pin_constraint -region top:* -pin_names [ports_matching {s_axi_* irq scan_* test_mode}]
set_io_pin_constraint -region top:* -group -order -pin_names {core_rst_n core_clk bus_clk bus_rst_n}

# Time of day on the east edge
set_io_pin_constraint -region right:* -pin_names [ports_matching {ts_*}]
