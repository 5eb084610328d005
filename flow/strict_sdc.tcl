# Object queries that fail when a pattern matches nothing, while an SDC is read

if {[info commands ::strict_sdc::read_sdc] eq ""} {
    namespace eval ::strict_sdc {}
    rename ::read_sdc ::strict_sdc::read_sdc

    proc ::strict_sdc::query {command args} {
        set options {}
        set patterns {}
        set objects 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
                set objects [expr {$objects || $word eq "-of_objects"}]
            } elseif {[string index $word 0] eq "-"} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        set found [uplevel 1 [list ::strict_sdc::$command {*}$args]]
        if {"-quiet" in $options || $objects} {
            return $found
        }
        foreach pattern $patterns {
            if {[llength [uplevel 1 [list ::strict_sdc::$command {*}$options -quiet $pattern]]] == 0} {
                error "SDC: [join [concat $command $options [list $pattern]]] matches nothing"
            }
        }
        return $found
    }

    proc ::read_sdc {args} {
        set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
        foreach command $queries {
            rename ::$command ::strict_sdc::$command
            interp alias {} ::$command {} ::strict_sdc::query $command
        }
        catch {uplevel 1 [list ::strict_sdc::read_sdc {*}$args]} result options
        foreach command $queries {
            interp alias {} ::$command {}
            rename ::strict_sdc::$command ::$command
        }
        return -options $options $result
    }
}
