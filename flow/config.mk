# OpenROAD-flow-scripts settings for arran_ttr on IHP SG13G2

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = arran_ttr
export DESIGN_NICKNAME = arran_ttr
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(PROJECT)/build/flow
export NUM_CORES      ?= 8

# Sources, as design.json lists them
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT)/design.json'))['files']))"))
export SDC_FILE       = $(PROJECT)/constraints/func.sdc
export ARRAN_SDC      = $(SDC_FILE)
export ARRAN_SHIFT_SDC = $(PROJECT)/constraints/shift.sdc
export PLATFORM_TCL   = $(PROJECT)/flow/strict_sdc.tcl
# Wire capacitance fitted to the extracted routed layout (scripts/fit_layer_rc.py): the kit
# flow's Metal5 figure is under half the extracted one, so global-route repair missed long nets
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/layer_rc.tcl
export ARRAN_FLOW     = $(PROJECT)/flow

# Memories
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners: slow for setup, fast for hold, typical for power
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan: 54% of the core holds the synthesised cells and macros, keep-out included
export CORE_UTILIZATION    = 54
export CORE_ASPECT_RATIO   = 0.769231
export CORE_MARGIN         = 20
export PRE_FLOORPLAN_TCL   = $(PROJECT)/flow/netlist.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macro_place.tcl
export TAPCELL_TCL         = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT)/flow/pdn_check.tcl
export MAKE_TRACKS         = $(PROJECT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(PROJECT)/flow/fastroute.tcl

# Placement
export PRE_IO_PLACEMENT_TCL   = $(PROJECT)/flow/io_pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT)/flow/global_place_check.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT)/flow/place_check.tcl
# Global placement does not hold the units to their bands (specification, section Placement
# without the bands): held to them in runs F4 and F5, the nets between the lanes, the filter and
# the register block crossed a macro row and the trial global route overflowed by 20,887 (f5f),
# where f6a, placed without them on the same floorplan, had none. ARRAN_BANDS = 1 restores the
# banded placement for a trial; flow/place_bands.tcl also buffers the ports and keeps the
# synchronisers' first-stage nets from buffering.
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT)/flow/place_bands.tcl
export ARRAN_BANDS            = 0
# Run F3's target density, which left no overflow after the trial global route on its placement
# and on f6a's
export PLACE_DENSITY          = 0.55
# Timing-driven placement: with the bands, it found no legal spot for a buffer on a net that
# crossed a band (RSZ-2008), so runs F4 and F5 placed without it
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.06
# Design repair keeps 10% from the slew and capacitance limits: the fitted wire capacitance
# leaves a spread of a few per cent against extraction (flow/layer_rc.tcl)
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# The link's core-reset synchroniser moves beside the link, and scan chains are stitched on the
# placed design, ahead of the clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/pre_cts.tcl

# Clock tree: the kit's fanout limit of 8 binds the leaves. Repeaters every 100 um put nine
# levels on the core tree's trunk and 3.9 ns of insertion delay, so they stand 400 um apart.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
