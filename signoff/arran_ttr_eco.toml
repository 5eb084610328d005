# The functional ECO of the reset, crossing and clock filter mends: the patched copy of the RTL,
# bench and constraints (eco.mk), laid out from synthesis in the mended variant with the base's
# outline and pins (Makefile)
include = "signoff/arran_ttr.limits.toml"
design = "build/eco/src/design.json"

# bus_clk is core_clk divided by two in the chip's clock controller with rising edges aligned,
# and the constraints time the two together
related_clocks = [["bus_clk", "core_clk"]]

[vars]
variant = "mended"

[files]
synth = "build/flow/results/ihp-sg13g2/arran_ttr/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/arran_ttr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/arran_ttr/$variant/6_final.gds"

# Scan chains are stitched on the placed design, so the RTL has the ports but not the muxes
# The mended layout is made anew from the patched RTL, so only the block's outside is held: the
# base's placed database carries the same die, core and pins as its routed one
[frozen]
start = "build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a chip top that holds the block's footprint, pins and ports takes the ECO's views in place of the base's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; scan_out is driven only in the layout"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "ts_tod[30]", "ts_tod[31]"]
reason = "responses are OKAY or SLVERR, so bit 0 is always 0; the nanoseconds half of ts_tod stays below 1,000,000,000, so its two top bits are always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers sit at word-aligned byte addresses, so the two low address bits select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data for half a test clock cycle at each hop between clock trees"

# The release leaves the kit's extra DRC rules out above 10,000 cells, and a whole run with
# them took over an hour on this die, so the working runs leave them out too
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# Own checks, each planted with a fault that it must catch
[[fault]]
name = "ring_macro_flipped"
build = "openroad -no_init -exit tests/faults/flip_macro.tcl"
# The checks run straight on the planted database: through make, the copy's missing stage
# stamps would rebuild the placement and overwrite it
command = "env FLOW_RESULTS=build/flow/results/ihp-sg13g2/arran_ttr/base FLOW_REPORTS=build/flow/reports/ihp-sg13g2/arran_ttr/base openroad -no_init -exit -threads 4 scripts/check_plan.tcl"
says = "planned MX"
needs = ["build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb", "build/flow/reports/ihp-sg13g2/arran_ttr/base/synth_stat.txt"]

[[fault]]
name = "unit_out_of_band"
build = "openroad -no_init -exit tests/faults/unit_out_of_band.tcl"
# The listed misses of the band check also count their cells outside, so the fault is known by the
# floor that it breaks
command = "env FLOW_RESULTS=build/flow/results/ihp-sg13g2/arran_ttr/base FLOW_REPORTS=build/flow/reports/ihp-sg13g2/arran_ttr/base openroad -no_init -exit -threads 4 scripts/check_plan.tcl"
says = "under its floor of"
needs = ["build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb", "build/flow/reports/ihp-sg13g2/arran_ttr/base/synth_stat.txt"]

[[fault]]
name = "topmetal2_line_too_close"
build = "openroad -no_init -exit tests/faults/tm2_close.tcl"
command = "env CHECK_DB=build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb openroad -no_init -exit -threads 4 scripts/check_tm2_spacing.tcl"
says = "um apart over a run of"
needs = ["build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb"]

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n", "smp_rst_n", "sec_rst_n"]
to = ["u_core_reset.stage1", "u_bus_reset.stage1", "u_smp_reset.stage1", "u_sec_reset.stage1"]
modes = ["func"]
reason = "each raw reset enters only the two-flop reset synchroniser of its own domain, which asserts and releases that domain's reset on its own clock"

[[crossing]]
scheme = "reset"
from = ["u_rx_front.core_ready_chain", "u_rx_front.sec_ready_chain[3]", "u_rx_front.smp_ready_chain[3]"]
modes = ["func"]
reason = "each side's out-of-reset flag reaches the other domain only through that domain's reset synchroniser chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front.enable_to_link", "u_rx_front.g_lane[*].u_buffer.ack_toggle", "u_rx_front.g_lane[*].u_buffer.read_gray", "u_rx_front.g_lane[*].u_buffer.request_toggle", "u_rx_front.g_lane[*].u_buffer.resume_toggle", "u_rx_front.g_lane[*].u_buffer.write_gray", "u_rx_front.u_epoch_length.length_toggle", "u_rx_front.u_link.dropped_count[3]", "u_rx_front.u_link.dropped_gray", "u_rx_front.u_dropped_sync.u_sync.q", "u_rx_front.u_packer.length_ack_toggle", "u_rx_front.u_packer.u_overflow_sender.toggle", "u_rx_front.u_packer.u_tick_lost_sender.toggle", "u_rx_front.u_packer.tick_toggle", "u_rx_front.u_overflow_receiver.ack", "u_rx_front.u_tick_lost_receiver.ack", "u_rx_front.u_epoch_strobe.u_tick_receiver.ack", "u_rx_front.u_packer.write_pointer[8]", "u_rx_front.u_packer.write_pointer_gray", "u_rx_front.u_reader.read_pointer_gray"]
reason = "Gray counts, toggles and static enables, each bit into a two-flop synchroniser; the top bit of a binary count equals its Gray count's and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_rx_front.u_epoch_length.length_held"]
to = ["u_rx_front.u_packer.received_length"]
reason = "the epoch length is held in core_clk and taken in smp_clk only after its toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_rx_front.u_packer.tick_word_stored", "u_rx_front.u_packer.tick_word_addr"]
to = ["u_rx_front.u_epoch_strobe.strobe_word_stored", "u_rx_front.u_epoch_strobe.strobe_word_addr"]
reason = "the epoch's last ring word is held in smp_clk and taken in core_clk only on the synchronised tick toggle"

[[crossing]]
scheme = "qualified"
from = ["u_rx_front.g_lane[*].u_buffer.request_channel"]
to = ["u_rx_front.g_lane[*].u_buffer.restart_slot"]
reason = "the restarted channel is held in core_clk and taken in sec_clk only after the restart request toggle has crossed"

[[fault]]
name = "raw_reset_on_clear"
build = "openroad -no_init -exit tests/faults/raw_reset_clear.tcl"
command = "env CHECK_DB=build/flow/results/ihp-sg13g2/arran_ttr/mended/6_final.odb CHECK_SDC=build/eco/src/constraints/func.sdc openroad -no_init -exit -threads 4 scripts/check_resets.tcl"
says = "core_rst_n reaches u_reg_axi.s_axi_awready"
needs = ["build/flow/results/ihp-sg13g2/arran_ttr/mended/6_final.odb", "build/eco/src/constraints/func.sdc"]
