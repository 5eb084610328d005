# Gate netlist of a flow database, for the simulations

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_db $::env(NETLIST_DB)

write_verilog $::env(NETLIST_OUT)
