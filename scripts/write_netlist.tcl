# Gate netlists of the final database: one for timing and simulation, one for the chip's LVS

set database $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)
set cdl $::env(FLOW_HOME)/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl
foreach file [list $database $cdl] {
    if {![file exists $file]} {
        puts "write_netlist: missing $file"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]

# Cells with devices, by the kit's CDL
set with_devices [dict create]
set stream [open $cdl]
set subckt ""
foreach line [split [read $stream] "\n"] {
    if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> subckt]} {
        dict set with_devices $subckt 0
    } elseif {[regexp -nocase {^\.ends} $line]} {
        set subckt ""
    } elseif {$subckt ne "" && [regexp -nocase {^[mdrcqx]} $line]} {
        dict set with_devices $subckt 1
    }
}
close $stream

# Physical-only masters: fill, decap, antenna diode and tap cells
set physical {}
set empty {}
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$master getName]
    dict incr counts $name
    if {$name in $physical} continue
    lappend physical $name
    if {![dict exists $with_devices $name]} {
        puts "write_netlist: $name is not in $cdl"
        exit 1
    }
    if {![dict get $with_devices $name]} {
        lappend empty $name
    }
}
dict for {name count} $counts {
    set kept [expr {$name in $empty ? "left out of both" : "in the LVS netlist only"}]
    puts [format "%-20s %7d  %s" $name $count $kept]
}

# The LVS netlist keeps every cell that has devices, antenna diodes and decaps among them, and
# its supply connections; fill cells have none and stay out of both
write_verilog -remove_cells $physical $out/arran_ttr.v
write_verilog -include_pwr_gnd -remove_cells $empty $out/arran_ttr_lvs.v
puts "write_netlist: $out/arran_ttr.v without [join $physical {, }]; $out/arran_ttr_lvs.v without [join [expr {[llength $empty] ? $empty : "none"}] {, }]"
