# Key-fuse keep-out, scan flops and the starting utilisation

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Key-fuse keep-out at the south-west corner of the core
set keepout_width 380.0
set keepout_height 300.0
set x1 [$core xMin]
set y1 [$core yMin]
set x2 [expr {$x1 + round($keepout_width * $dbu)}]
set y2 [expr {$y1 + round($keepout_height * $dbu)}]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2

# The routing blockage reaches the die edges: the chip routes to the fuse bank from outside, and
# run F2 had 26 of the block's nets in the margin strips round the keep-out
set die [$block getDieArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] $x2 $y2
}
puts "Key-fuse keep-out: [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] um"

# Starting utilisation over the whole core, as the outline was sized
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "Core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, starting utilisation %.2f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Scan flops
# OpenROAD's scan_replace crashes once the power grid exists, so the flops are swapped here.
set_dft_config -max_chains 8 -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# Until the chains are stitched, each scan flop takes its enable from scan_en and shifts in its own
# output, so no scan pin floats and the timer sees no endpoint without a path.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL"} continue
    incr scan_flops
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
    }
    if {[$data getNet] eq "NULL"} {
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_hold"]
        }
        $data connect [$output getNet]
    }
}
puts "Scan flops: $scan_flops"

# Constraint checks
source $::env(ARRAN_FLOW)/timing_check.tcl
