# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: TopMetal2 straps are the block's supply pins, and the rails take their supply from
# TopMetal1 through stacked vias
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 20.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 50.0 -offset 20.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 stripes across the macros' upright Metal4 supply pins
define_pdn_grid -macro -name sram_grid -voltage_domains CORE \
    -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# Metal5 stripes over the cells. With Metal5 in the core grid, pdngen's channel repair recursed for
# over ten minutes, since those stripes run parallel to the rails. So the stripes are drawn here,
# centred between two rails to clear the rails' via stacks, cut back from the macros' grids and the
# key-fuse keep-out, and joined to TopMetal1 by a second grid over the existing shapes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set row_height [expr {round(3.78 * $dbu)}]
set stripe_width [expr {round(2.0 * $dbu)}]
set stripe_pitch [expr {14 * $row_height}]
set halo [expr {round(2.0 * $dbu)}]
set blocked [list [list [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round(382.0 * $dbu)}] [expr {[$core yMin] + round(302.0 * $dbu)}]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach {net_name row} {VDD 1 VSS 2} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set y [expr {[$core yMin] + $row * $row_height + ($row_height - $stripe_width) / 2}]
    for {} {$y + $stripe_width < [$core yMax] - $row_height} {incr y $stripe_pitch} {
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach box $blocked {
            lassign $box x1 y1 x2 y2
            if {$y + $stripe_width <= $y1 || $y >= $y2} continue
            set kept {}
            foreach span $spans {
                lassign $span start end
                if {$end <= $x1 || $start >= $x2} {
                    lappend kept $span
                    continue
                }
                if {$start < $x1} {
                    lappend kept [list $start $x1]
                }
                if {$end > $x2} {
                    lappend kept [list $x2 $end]
                }
            }
            set spans $kept
        }
        foreach span $spans {
            lassign $span start end
            if {$end - $start >= round(20.0 * $dbu)} {
                odb::dbSBox_create $wire $metal5 $start $y $end [expr {$y + $stripe_width}] STRIPE
            }
        }
    }
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_metal5 -existing
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}
