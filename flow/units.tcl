# Floorplan units found by hierarchy
#
# Synthesis is flat, so only registers, macros and clock gates keep their RTL path in their
# names. A unit takes the registers under its paths, and every gate whose loads all lie in that
# unit's fan-in cones. A gate that feeds two units is shared. The first unit whose paths match
# takes a register, so the packer and reader's catch-all comes last. A lane also takes the
# reader's stage and the host's channel registers that feed it (lane n serves channels 3n to
# 3n + 2): in run F4's first placement they sat in other bands, and the reader's channel select
# to lane 0 read -8.5 ns.

set ::arran_units {
    lane0     {u_rx_front.g_lane\\\[0\\\].* u_rx_front.u_reader.g_lane\\\[0\\\].*
               u_core_regs.g_channel\\\[\[012\]\\\].*}
    lane1     {u_rx_front.g_lane\\\[1\\\].* u_rx_front.u_reader.g_lane\\\[1\\\].*
               u_core_regs.g_channel\\\[\[345\]\\\].*}
    lane2     {u_rx_front.g_lane\\\[2\\\].* u_rx_front.u_reader.g_lane\\\[2\\\].*
               u_core_regs.g_channel\\\[\[678\]\\\].*}
    link      {u_rx_front.u_link.* u_rx_front.u_dropped_sync.* u_rx_front.u_sec_status_sync.*
               u_rx_front.u_core_status_sec_sync.* u_core_reset_link.* u_sec_reset.*}
    filter    {u_clock_filter.* u_time_scale.* u_meas_store.*}
    registers {u_core_regs.* u_reg_axi.* u_core_reset.* u_bus_reset.*}
    front     {u_rx_front.u_packer.* u_rx_front.u_reader.* u_rx_front.u_ring.* u_rx_front.u_epoch_length.*
               u_rx_front.u_epoch_strobe.* u_rx_front.u_overflow_receiver.* u_rx_front.u_smp_status_sync.*
               u_rx_front.u_core_status_smp_sync.* u_smp_reset.* u_rx_front.*}
}

proc ::arran_unit_of {name} {
    set name [string map {\\ {}} $name]
    foreach {unit patterns} $::arran_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

proc ::arran_is_register {master} {
    # Flip-flops, latches, clock gates and macros end a cone
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]
}

# Returns a dict from unit to its instances; gates shared between units are left out
proc ::arran_unit_cells {} {
    set block [ord::get_db_block]
    set owner [dict create]
    set todo {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![::arran_is_register $master]} continue
        set unit [::arran_unit_of [$inst getName]]
        if {$unit eq ""} continue
        dict set owner [$inst getName] $unit
        lappend todo $inst $unit
    }
    if {[dict size $owner] == 0} {
        error "Units: no register matches a unit's path"
    }

    # Fan-in cones back to registers, macros and ports; a gate reached from two units is shared
    while {[llength $todo]} {
        lassign [lrange $todo end-1 end] inst unit
        set todo [lreplace $todo[set todo {}] end-1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                set source [$driver getInst]
                set master [$source getMaster]
                if {[::arran_is_register $master] || [$master getType] ne "CORE"} continue
                set name [$source getName]
                if {![dict exists $owner $name]} {
                    dict set owner $name $unit
                    lappend todo $source $unit
                } elseif {[dict get $owner $name] ni [list $unit shared]} {
                    dict set owner $name shared
                    lappend todo $source shared
                }
            }
        }
    }

    # The host's read multiplexer lies in the fan-in cone of the read data register, so it would
    # all go to the register band, and every readable bit of the lanes and the filter would run
    # there on its own wire: in run F4 3,345 nets crossed the holdover log's row, and the 250 um
    # gap beside it overflowed on global route. A gate of the register unit whose registers
    # come, apart from the register unit's own (the read address), from one other unit alone
    # joins that unit, so that each unit's part of the multiplexer sits with its sources and only
    # its result crosses.
    set sources [::arran_source_units $owner]
    set moved 0
    dict for {name unit} $owner {
        if {$unit ne "registers" || ![dict exists $sources $name]} continue
        set others [lsearch -all -inline -not -exact [dict get $sources $name] registers]
        if {[llength $others] == 1 && [lindex $others 0] ne "shared"} {
            dict set owner $name [lindex $others 0]
            incr moved
        }
    }
    puts "Units: $moved gates of the register unit join the one unit that feeds them"

    set cells [dict create]
    foreach {unit patterns} $::arran_units {
        dict set cells $unit {}
    }
    dict for {name unit} $owner {
        if {$unit ne "shared"} {
            dict lappend cells $unit [$block findInst $name]
        }
    }
    return $cells
}

# Returns a dict from each gate to the sorted units of the registers and macros in its fan-in
# cone; ports add nothing. Registers take their unit from the owner dict (a macro from its
# name). Combinational logic is acyclic, so one depth-first pass with memory covers it.
proc ::arran_source_units {owner} {
    set block [ord::get_db_block]
    set memo [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[::arran_is_register $master] || [$master getType] ne "CORE"} continue
        if {[dict exists $memo [$inst getName]]} continue
        set stack [list $inst]
        set visiting [dict create]
        while {[llength $stack]} {
            set top [lindex $stack end]
            set name [$top getName]
            if {[dict exists $memo $name]} {
                set stack [lreplace $stack[set stack {}] end end]
                continue
            }
            set units {}
            set pending {}
            foreach iterm [$top getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                set source_name [$source getName]
                set master [$source getMaster]
                if {[::arran_is_register $master] || [$master getType] ne "CORE"} {
                    if {[dict exists $owner $source_name]} {
                        lappend units [dict get $owner $source_name]
                    } else {
                        set unit [::arran_unit_of $source_name]
                        if {$unit ne ""} {
                            lappend units $unit
                        }
                    }
                } elseif {[dict exists $memo $source_name]} {
                    lappend units {*}[dict get $memo $source_name]
                } else {
                    lappend pending $source
                }
            }
            if {[llength $pending]} {
                if {[dict exists $visiting $name]} {
                    error "Units: combinational loop through $name"
                }
                dict set visiting $name 1
                lappend stack {*}$pending
            } else {
                dict set memo $name [lsort -unique $units]
                set stack [lreplace $stack[set stack {}] end end]
            }
        }
    }
    return $memo
}

proc ::arran_cells_area {insts} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Every other movable cell joins the unit that most of its neighbours belong to, so that global
# placement has no free cell left outside the regions. Returns the units and the cells that
# reach none (tie cells on output ports).
proc ::arran_assign_rest {unit_cells} {
    set block [ord::get_db_block]
    set owner [dict create]
    dict for {unit insts} $unit_cells {
        foreach inst $insts {
            dict set owner [$inst getName] $unit
        }
    }
    set rest {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isFixed] || [dict exists $owner [$inst getName]]} continue
        lappend rest $inst
    }
    while {[llength $rest]} {
        set left {}
        foreach inst $rest {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 64} continue
                foreach pin $pins {
                    set name [[$pin getInst] getName]
                    if {[dict exists $owner $name]} {
                        dict incr votes [dict get $owner $name]
                    }
                }
            }
            if {[dict size $votes] == 0} {
                lappend left $inst
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set owner [$inst getName] $best
            dict lappend unit_cells $best $inst
        }
        if {[llength $left] == [llength $rest]} {
            break
        }
        set rest $left
    }
    return [list $unit_cells $rest]
}
