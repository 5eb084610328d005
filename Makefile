# arran_ttr flow stages, sign-off runs and plan checks

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8

ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
          FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) $(SOURCE_ARGS)
ORFS_ROUTE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/route.mk \
          FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) $(SOURCE_ARGS)
RESULTS = build/flow/results/ihp-sg13g2/arran_ttr/$(FLOW_VARIANT)
STAMPS  = build/flow/stamps/$(FLOW_VARIANT)
PLACED  = $(RESULTS)/3_place.odb

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Sources. The mended variant takes the RTL and constraints from the ECO's patched copy (eco.mk)
# and lays them out from synthesis with every stage of the base flow. It holds the base's die and
# core (release 1.4's outline, which the utilisation and aspect ratio of flow/config.mk gave) and
# takes the base's pin placement, so that its footprint and pins are the base's.
ifeq ($(FLOW_VARIANT),mended)
SOURCE_DIR  = build/eco/src/
SOURCE_RTL  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SOURCE_DIR)design.json'))['files']))")
else
SOURCE_DIR  =
SOURCE_RTL  = $(RTL)
endif
BASE_DIE_AREA  = 0 0 2081.35 1610.27
BASE_CORE_AREA = 20.16 22.68 2061.12 1587.6
ifeq ($(FLOW_VARIANT),mended)
SOURCE_ARGS = VERILOG_FILES="$(addprefix $(CURDIR)/,$(SOURCE_RTL))" \
              SDC_FILE=$(CURDIR)/$(SOURCE_DIR)constraints/func.sdc ARRAN_SDC=$(CURDIR)/$(SOURCE_DIR)constraints/func.sdc \
              ARRAN_SHIFT_SDC=$(CURDIR)/$(SOURCE_DIR)constraints/shift.sdc \
              CORE_UTILIZATION= DIE_AREA="$(BASE_DIE_AREA)" CORE_AREA="$(BASE_CORE_AREA)" \
              PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/io_pins_held.tcl ARRAN_PIN_PLACEMENT=$(CURDIR)/$(BASE_PINS)
# The base's pin placement, which the base's place stage writes (make place)
BASE_PINS = build/flow/results/ihp-sg13g2/arran_ttr/base/3_2_place_iop.tcl
SOURCE_PLACE_INPUTS = flow/io_pins_held.tcl $(BASE_PINS)
endif

FLOW_SETTINGS    = flow/config.mk flow/strict_sdc.tcl flow/layer_rc.tcl $(SOURCE_DIR)constraints/func.sdc
SYNTH_INPUTS     = $(SOURCE_RTL) $(SOURCE_DIR)design.json $(FLOW_SETTINGS)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(FLOW_SETTINGS) flow/netlist.tcl flow/floorplan.tcl flow/macro_place.tcl flow/units.tcl \
                   flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl flow/make_tracks.tcl \
                   flow/fastroute.tcl flow/timing_check.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.done $(FLOW_SETTINGS) flow/io_pins.tcl flow/place_bands.tcl flow/units.tcl flow/global_place_check.tcl \
                   flow/place_check.tcl flow/pdn_check.tcl \
                   flow/timing_check.tcl $(SOURCE_PLACE_INPUTS)
CTS_INPUTS       = $(STAMPS)/place.done $(FLOW_SETTINGS) $(SOURCE_DIR)constraints/shift.sdc flow/pre_cts.tcl flow/clock_regions.tcl \
                   flow/scan_stitch.tcl flow/cts.tcl \
                   flow/shift_hold.tcl
GRT_INPUTS       = $(STAMPS)/cts.done $(FLOW_SETTINGS) flow/route.mk flow/grt_layers.tcl flow/route_check.tcl
ROUTE_INPUTS     = $(STAMPS)/grt.done $(FLOW_SETTINGS) flow/route.mk
ECO_INPUTS       = $(STAMPS)/route.done $(FLOW_SETTINGS) flow/route.mk flow/grt_layers.tcl flow/eco.tcl flow/eco_extract.tcl \
                   flow/eco_lib.tcl
ECO_FINISH_INPUTS = $(STAMPS)/eco.done $(FLOW_SETTINGS) $(SOURCE_DIR)constraints/shift.sdc flow/route.mk flow/grt_layers.tcl \
                   flow/eco.tcl flow/eco_extract.tcl flow/eco_lib.tcl flow/eco_finish.tcl flow/eco_checks.tcl \
                   flow/eco_electrical.tcl
ECO_SHIFT_INPUTS = $(STAMPS)/eco.done $(FLOW_SETTINGS) $(SOURCE_DIR)constraints/shift.sdc flow/route.mk flow/grt_layers.tcl \
                   flow/eco.tcl flow/eco_extract.tcl flow/eco_lib.tcl
# ECO=0 takes the routed layout to GDS without the ECO stage, for a release from the routed
# database where the ECO stage's detailed routing does not end (run F8). ECO_FINISH=0 takes the
# two repair rounds' result without the finishing round (make eco-finish). ECO_SHIFT=1 takes the
# shift-mode hold round (make eco-shift) to GDS as well. It is off: tried on ECO run e3's layout
# (trial sh1) its electrical repair, which times shift alone, put an sg13g2_buf_1 on 0.178 pF in
# a lane 2 carrier path and took func setup from -0.313 to -0.717 ns by the stage's extraction.
ECO ?= 1
ECO_FINISH ?= 1
ECO_SHIFT ?= 0
ifeq ($(ECO),0)
GDS_FROM         = route
GDS_DB           = 5_3_fillcell.odb
else ifeq ($(ECO_SHIFT),1)
GDS_FROM         = eco_shift
GDS_DB           = 5_5_eco_shift.odb
else ifeq ($(ECO_FINISH),1)
GDS_FROM         = eco_finish
GDS_DB           = 5_6_eco_finish.odb
else
GDS_FROM         = eco
GDS_DB           = 5_4_eco_2.odb
endif
GDS_INPUTS       = $(STAMPS)/$(GDS_FROM).done $(FLOW_SETTINGS)

.PHONY: all synth floorplan place cts grt route eco eco-finish eco-shift gds bench mutants signoff signoff-base ci lane-count early check-plan check-chains check-tm2 check-eco-checks picture FORCE

all: gds

# Input checksums, rewritten only when they differ. A stage copies its list into its done
# file, so the next stage reruns exactly when this one ran on new inputs, whatever the dates.
$(STAMPS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_cts       = $(CTS_INPUTS)
INPUTS_grt       = $(GRT_INPUTS)
INPUTS_route     = $(ROUTE_INPUTS)
INPUTS_eco       = $(ECO_INPUTS)
INPUTS_eco_finish = $(ECO_FINISH_INPUTS)
INPUTS_eco_shift = $(ECO_SHIFT_INPUTS)
INPUTS_gds       = $(GDS_INPUTS)

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done
ifeq ($(FLOW_VARIANT),mended)
$(STAMPS)/synth.inputs: build/flow/stamps/eco/eco_src.done
endif
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done
$(STAMPS)/cts.inputs: $(STAMPS)/place.done
$(STAMPS)/grt.inputs: $(STAMPS)/cts.done
$(STAMPS)/route.inputs: $(STAMPS)/grt.done
$(STAMPS)/eco.inputs: $(STAMPS)/route.done
$(STAMPS)/eco_finish.inputs: $(STAMPS)/eco.done
$(STAMPS)/eco_shift.inputs: $(STAMPS)/eco.done
$(STAMPS)/gds.inputs: $(STAMPS)/$(GDS_FROM).done

# Flow stages
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	cp $< $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-place
	cp $< $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	rm -f $(RESULTS)/4_2_shift_hold.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -s $(RESULTS)/4_2_shift_hold.odb
	cp $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb
	cp $< $@

# Global route and its repair, then detailed routing and fill from the saved global route
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	$(ORFS_ROUTE) do-grt
	cp $< $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Repair on the extracted routed layout; the routed database is kept as 5_3_fillcell.odb. The
# second round repairs again on the first round's extraction: on F8 the first round met setup
# by its own estimates (+0.052 ns) and read -0.313 ns on its extraction, since the nets that it
# routed again came out longer than their estimates.
ECO_RUN = $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO_EXTRACT = $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	rm -f $(RESULTS)/5_4_eco*.odb $(RESULTS)/5_4_eco*.spef
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_before \
	    ARRAN_EXTRACT_DB=$(CURDIR)/$(RESULTS)/5_3_fillcell.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_before.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco ARRAN_ECO_INPUT=$(CURDIR)/$(RESULTS)/5_3_fillcell.odb \
	    ARRAN_ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_4_eco.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_before.spef
	test -s $(RESULTS)/5_4_eco.odb
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_after \
	    ARRAN_EXTRACT_DB=$(CURDIR)/$(RESULTS)/5_4_eco.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_after.spef
	test -s $(RESULTS)/5_4_eco_after.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_report \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_4_eco.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_after.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_2 ARRAN_ECO_INPUT=$(CURDIR)/$(RESULTS)/5_4_eco.odb \
	    ARRAN_ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_4_eco_2.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_after.spef
	test -s $(RESULTS)/5_4_eco_2.odb
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_2_extract_after \
	    ARRAN_EXTRACT_DB=$(CURDIR)/$(RESULTS)/5_4_eco_2.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_2_after.spef
	test -s $(RESULTS)/5_4_eco_2_after.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_2_report \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_4_eco_2.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_2_after.spef
	cp $(RESULTS)/5_4_eco_2.odb $(RESULTS)/5_route.odb
	cp $< $@

# The finishing round: targeted edits on the second round's extraction for what repair leaves
# (slew on drivers with no larger size, setup by sizing, hold endpoints in func and in shift).
# Shift's hold misses are listed first with the shift SDC, then the edits are made in func.
ECO_FINISH_RUN = $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl
# The finished layout fails the stage with a pin over its slew or capacitance limit by the
# timer's full listing, in each mode (flow/eco_electrical.tcl)
ECO_ELECTRICAL = $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_electrical.tcl
eco-finish: $(STAMPS)/eco_finish.done
$(STAMPS)/eco_finish.done: $(STAMPS)/eco_finish.inputs
	rm -f $(RESULTS)/5_6_eco_finish*
	$(ECO_FINISH_RUN) RUN_LOG_NAME_STEM=5_6_eco_finish_list ARRAN_SDC=$(CURDIR)/$(SOURCE_DIR)constraints/shift.sdc \
	    ARRAN_ECO_INPUT=$(CURDIR)/$(RESULTS)/5_4_eco_2.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_2_after.spef \
	    ARRAN_HOLD_LIST_OUT=$(CURDIR)/$(RESULTS)/5_6_eco_finish_shift_hold.txt
	test -f $(RESULTS)/5_6_eco_finish_shift_hold.txt
	$(ECO_FINISH_RUN) RUN_LOG_NAME_STEM=5_6_eco_finish \
	    ARRAN_ECO_INPUT=$(CURDIR)/$(RESULTS)/5_4_eco_2.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_2_after.spef \
	    ARRAN_HOLD_LIST=$(CURDIR)/$(RESULTS)/5_6_eco_finish_shift_hold.txt ARRAN_ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_6_eco_finish.odb
	test -s $(RESULTS)/5_6_eco_finish.odb
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_6_eco_finish_extract_after \
	    ARRAN_EXTRACT_DB=$(CURDIR)/$(RESULTS)/5_6_eco_finish.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_6_eco_finish_after.spef
	test -s $(RESULTS)/5_6_eco_finish_after.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_6_eco_finish_report \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_6_eco_finish.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_6_eco_finish_after.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_6_eco_finish_report_shift ARRAN_SDC=$(CURDIR)/$(SOURCE_DIR)constraints/shift.sdc \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_6_eco_finish.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_6_eco_finish_after.spef
	$(ECO_ELECTRICAL) RUN_LOG_NAME_STEM=5_6_eco_finish_electrical \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_6_eco_finish.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_6_eco_finish_after.spef
	$(ECO_ELECTRICAL) RUN_LOG_NAME_STEM=5_6_eco_finish_electrical_shift ARRAN_SDC=$(CURDIR)/$(SOURCE_DIR)constraints/shift.sdc \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_6_eco_finish.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_6_eco_finish_after.spef
	cp $(RESULTS)/5_6_eco_finish.odb $(RESULTS)/5_route.odb
	cp $< $@

# The ECO stage's hold round in shift mode: the func rounds time hold in func only, and release
# run release1 (ECO run e3) missed hold in shift at 27 endpoints at the fast corner (-0.032 ns,
# crossings that shift times on test_clk) and at s_axi_wstrb[1] at the slow corner. The same
# script runs on the func rounds' result with the shift SDC. Not taken to GDS by default
# (ECO_SHIFT above): its electrical repair does not see func timing, so it is to repair hold
# alone before it is.
eco-shift: $(STAMPS)/eco_shift.done
$(STAMPS)/eco_shift.done: $(STAMPS)/eco_shift.inputs
	rm -f $(RESULTS)/5_5_eco_shift*.odb $(RESULTS)/5_5_eco_shift*.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_shift ARRAN_SDC=$(CURDIR)/$(SOURCE_DIR)constraints/shift.sdc \
	    ARRAN_ECO_INPUT=$(CURDIR)/$(RESULTS)/5_4_eco_2.odb ARRAN_ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_5_eco_shift.odb \
	    ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_2_after.spef
	test -s $(RESULTS)/5_5_eco_shift.odb
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_5_eco_shift_extract_after \
	    ARRAN_EXTRACT_DB=$(CURDIR)/$(RESULTS)/5_5_eco_shift.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_5_eco_shift_after.spef
	test -s $(RESULTS)/5_5_eco_shift_after.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_shift_report \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_5_eco_shift.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_5_eco_shift_after.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_shift_report_shift ARRAN_SDC=$(CURDIR)/$(SOURCE_DIR)constraints/shift.sdc \
	    ARRAN_ECO_REPORT=$(CURDIR)/$(RESULTS)/5_5_eco_shift.odb ARRAN_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_5_eco_shift_after.spef
	cp $(RESULTS)/5_5_eco_shift.odb $(RESULTS)/5_route.odb
	cp $< $@

gds: $(STAMPS)/gds.done
$(STAMPS)/gds.done: $(STAMPS)/gds.inputs
	cp $(RESULTS)/$(GDS_DB) $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	cp $< $@

# Hand-off views
include views.mk

# Functional ECO: patched RTL and its layout
include eco.mk

# Sign-off runs
bench: eco-src
	signoff run signoff/arran_ttr_eco.toml --only lock,design,bench --out build/signoff_bench

mutants: eco-src
	signoff run signoff/arran_ttr_eco.toml --only mutants --out build/signoff_mutants -j 8

# Every stage to GDS, then the whole sign-off run and the project's own checks on the layout: the
# functional ECO's patched RTL laid out in the mended variant (eco.mk)
signoff: eco-layout
	FLOW_VARIANT=mended SOURCE_ROOT=$(ECO_SRC) SIGNOFF_CONFIG=signoff/arran_ttr_eco.toml bash scripts/signoff.sh

# The same on the base layout alone, release 1.4, whose RTL lacks the ECO's mends
signoff-base: gds
	bash scripts/signoff.sh

# Landing check, the test command of the README
ci:
	bash scripts/ci.sh

# Trial synthesis cell counts for the lane-count decision
lane-count:
	for lanes in 3 4 5; do bash scripts/lane_count.sh $$lanes; done

early: $(STAMPS)/place.done
	signoff run signoff/arran_ttr.toml --early $(PLACED) --out build/signoff_early

# Floorplan and scan plan held against the placed design, and the chains against the tree's
check-plan: $(STAMPS)/place.done
	FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=build/flow/reports/ihp-sg13g2/arran_ttr/$(FLOW_VARIANT) \
	    openroad -no_init -exit -threads 4 scripts/check_plan.tcl

check-chains: $(STAMPS)/cts.done
	FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=build/flow/reports/ihp-sg13g2/arran_ttr/$(FLOW_VARIANT) PLAN_STAGE=4_cts \
	    openroad -no_init -exit -threads 4 scripts/check_plan.tcl

# TopMetal2 spacing beside wide lines, on the placed database until there is a final one
check-tm2: $(STAMPS)/place.done
	CHECK_DB=$(PLACED) openroad -no_init -exit -threads 4 scripts/check_tm2_spacing.tcl

# The finishing round's slew and capacitance checks on a test netlist with a pin just over its limit
check-eco-checks:
	openroad -no_init -exit -threads 1 tests/eco_checks.tcl

# Layout pictures for the run records
picture: build/picture/arran_ttr_placed.png build/picture/arran_ttr_final.png
build/picture/arran_ttr_final.png: $(STAMPS)/gds.done scripts/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DB=$(CURDIR)/$(RESULTS)/6_final.odb PICTURE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -threads 4 scripts/picture.tcl

build/picture/arran_ttr_placed.png: $(STAMPS)/place.done scripts/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DB=$(CURDIR)/$(PLACED) PICTURE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -threads 4 scripts/picture.tcl
