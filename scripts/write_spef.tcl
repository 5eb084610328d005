# Extracted parasitics of the final layout at one corner (slow, typ or fast)

foreach name {VIEWS_DB VIEWS_OUT VIEWS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_spef: $name is not set"
    }
}
set corner $::env(VIEWS_CORNER)
set root [file normalize [file dirname [info script]]/..]

# Capacitance factor of each corner against the extraction. Slow and fast come from the flow's
# estimates, which use sign-off's factors. The typical corner takes nominal RC, as sign-off's
# typical parasitics do, so its factor is 1.
set stream [open $root/flow/layer_rc.tcl]
set layer_rc [read $stream]
close $stream
if {![regexp -line {^set ::arran_cap_scale \{([^\}]*)\}} $layer_rc -> scales]} {
    error "write_spef: flow/layer_rc.tcl sets no ::arran_cap_scale"
}
dict set scales typ 1
if {![dict exists $scales $corner]} {
    error "write_spef: no capacitance factor for corner $corner (known: [dict keys $scales])"
}
set scale [dict get $scales $corner]

# Extraction with the kit's rules and cut resistances, as sign-off extracts
read_db $::env(VIEWS_DB)
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $::env(VIEWS_OUT)
set spef $::env(VIEWS_OUT)/arran_ttr_$corner.spef
set raw $spef.raw
write_spef $raw

# Corner's capacitance, by the header's unit; resistance is left as extracted
set input [open $raw]
set output [open $spef w]
set found 0
while {[gets $input line] >= 0} {
    if {[string match "\\*C_UNIT *" $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
            error "write_spef: $raw has '$line' where '*C_UNIT 1 PF' was expected"
        }
        set line "*C_UNIT $scale PF"
        set found 1
    }
    puts $output $line
    if {$found || [string match "\\*NAME_MAP*" $line]} break
}
fcopy $input $output
close $input
close $output
if {!$found} {
    error "write_spef: no *C_UNIT line in the header of $raw"
}
file delete $raw
puts "write_spef: $spef, capacitance scaled by $scale for the $corner corner"
