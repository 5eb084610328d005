# Deliberate test fault: the raw core reset on the asynchronous clear of an AXI ready register
set final build/flow/results/ihp-sg13g2/arran_ttr/mended/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
    set final $::env(FAULT_DB)
}
read_db $final
set block [ord::get_db_block]
set port_net [[$block findBTerm core_rst_n] getNet]
set planted 0
foreach inst [$block getInsts] {
    # Synthesis names the register after the port that it drives
    if {[string match "u_reg_axi.s_axi_awready\$*" [$inst getName]]} {
        set clear [$inst findITerm RESET_B]
        $clear disconnect
        $clear connect $port_net
        incr planted
    }
}
if {$planted != 1} {
    error "raw_reset_clear: $planted ready registers found, not 1"
}
write_db $final
