# Die and core outline, aspect ratio and starting utilisation

set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "build/flow/results/ihp-sg13g2/arran_ttr/$variant/6_final.odb"}]
set synth_stat [expr {[info exists ::env(TARGET_SYNTH_STAT)] ? $::env(TARGET_SYNTH_STAT) : "build/flow/reports/ihp-sg13g2/arran_ttr/$variant/synth_stat.txt"}]
set aspect_target [expr {[info exists ::env(TARGET_ASPECT)] ? $::env(TARGET_ASPECT) : 1.3}]
set aspect_tolerance [expr {[info exists ::env(TARGET_ASPECT_TOLERANCE)] ? $::env(TARGET_ASPECT_TOLERANCE) : 0.01}]
set utilisation_target [expr {[info exists ::env(TARGET_UTILISATION_PCT)] ? $::env(TARGET_UTILISATION_PCT) : 54.0}]
set utilisation_tolerance [expr {[info exists ::env(TARGET_UTILISATION_TOLERANCE)] ? $::env(TARGET_UTILISATION_TOLERANCE) : 1.0}]
set misses {}

foreach file [list $database $synth_stat] {
    if {![file exists $file]} {
        puts "check_outline: missing $file"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Die and core
puts [format "%-5s %10s %10s %12s %8s" outline "width um" "height um" "area um2" ratio]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [expr {[$box dx] / $dbu}]
    set height [expr {[$box dy] / $dbu}]
    set ratio [expr {$width / $height}]
    puts [format "%-5s %10.2f %10.2f %12.0f %8.3f" $name $width $height [expr {$width * $height}] $ratio]
    if {$width <= $height} {
        lappend misses [format "%s is %.2f x %.2f um, not wider than tall" $name $width $height]
    }
    dict set outline $name [list $width $height $ratio]
}

# The flow sets the core's ratio and the die adds a fixed margin, so the target holds for the core
lassign [dict get $outline core] core_width core_height core_ratio
if {abs($core_ratio - $aspect_target) > $aspect_tolerance} {
    lappend misses [format "core ratio %.3f:1 is not %.2f:1 within %.3f" $core_ratio $aspect_target $aspect_tolerance]
}

# Starting utilisation counted as scripts/check_plan.tcl counts it: the synthesised cells and macros,
# less the synthesis buffers that the flow removes before placement, over the whole core with the
# keep-out in it. The figure comes from the synthesis report alone, so no cell that the flow adds
# later (clock tree, repair, fill or taps) can enter it, and only the core comes from this database.
set synth_area 0.0
set buffer_area 0.0
set synth_macros [dict create]
set stream [open $synth_stat]
foreach line [split [read $stream] "\n"] {
    regexp {Chip area for module '\\arran_ttr': ([0-9.]+)} $line -> synth_area
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)\s*$} $line -> count cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {[regexp {^sg13g2_buf_\d+$} $cell]} {
        if {$master eq "NULL"} {
            lappend misses "synthesis buffer $cell is not in the libraries of $database"
            continue
        }
        set buffer_area [expr {$buffer_area + $count * [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    } elseif {$master ne "NULL" && [$master isBlock]} {
        dict set synth_macros $cell $count
    }
}
close $stream
if {$synth_area == 0.0} {
    puts "check_outline: no chip area read from $synth_stat"
    exit 1
}

# A report from a synthesis at another lane count would give a wrong figure, so its macros must match
set placed_macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr placed_macros [[$inst getMaster] getName]
    }
}
dict for {cell count} $placed_macros {
    if {![dict exists $synth_macros $cell] || [dict get $synth_macros $cell] != $count} {
        puts "check_outline: $synth_stat does not list the $count $cell macros of $database"
        exit 1
    }
}
set starting_area [expr {$synth_area - $buffer_area}]
set utilisation [expr {100.0 * $starting_area / ($core_width * $core_height)}]
puts [format "Starting utilisation %.2f%%: %.0f um2 synthesised, less %.0f um2 of synthesis buffers, over the core" \
    $utilisation $synth_area $buffer_area]
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
    lappend misses [format "starting utilisation %.2f%% is not %.1f%% within %.1f points" $utilisation $utilisation_target $utilisation_tolerance]
}

# Cells in this database, for comparison only
set macro_area 0.0
set cell_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "In this database: %.0f um2 of standard cells and %.0f um2 of macros (%.2f%% of the core), %.0f um2 of fill, decap, tap and antenna cells" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $physical_area]

foreach message $misses {
    puts "FAIL $message"
}
if {[llength $misses] > 0} {
    puts "check_outline: [llength $misses] misses"
    exit 1
}
puts [format "check_outline: core %.1f x %.1f um at %.3f:1, starting utilisation %.2f%%" $core_width $core_height $core_ratio $utilisation]
