# Functional ECO on the routed base layout. The frozen RTL, constraints and flow stay as they
# are, so that make rebuilds the base layout. The change to the RTL, the bench and the
# constraints is eco/reset_crossings.patch, applied to a copy under build/eco/src; the patched
# RTL is synthesised with the base's settings, its changed logic is copied into the base's
# routed layout and routed, and the base's repair rounds then run on that layout as the eco
# variant. Included by the Makefile.

ECO_PATCH    = eco/reset_crossings.patch
ECO_SRC      = build/eco/src
ECO_STAMPS   = build/flow/stamps/eco
ECO_RESULTS  = build/flow/results/ihp-sg13g2/arran_ttr/eco
BASE_RESULTS = build/flow/results/ihp-sg13g2/arran_ttr/base
BASE_ROUTED  = build/flow/stamps/base/route.done
ECO_COPIED   = $(RTL) design.json tb/arran_ttr_tb.sv model/arran_model_pkg.sv constraints/func.sdc constraints/shift.sdc
ECO_SDC      = SDC_FILE=$(CURDIR)/$(ECO_SRC)/constraints/func.sdc ARRAN_SDC=$(CURDIR)/$(ECO_SRC)/constraints/func.sdc \
               ARRAN_SHIFT_SDC=$(CURDIR)/$(ECO_SRC)/constraints/shift.sdc
ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) $(ECO_SDC)
ECO_ORFS_ROUTE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/route.mk \
               FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) $(ECO_SDC)

.PHONY: eco-src eco-synth eco-functional eco-layout

INPUTS_eco_src        = $(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py
# Synthesis reads only the copy's RTL and constraints, so a change to the patch's bench alone
# leaves it and the layout in place
ECO_SRC_RTL           = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")
INPUTS_eco_synth      = $(ECO_SRC_RTL) $(ECO_SRC)/constraints/func.sdc $(FLOW_SETTINGS)
INPUTS_functional     = $(ECO_STAMPS)/eco_synth.done $(BASE_ROUTED) $(FLOW_SETTINGS) flow/route.mk flow/grt_layers.tcl \
                        flow/eco_lib.tcl eco/cones.py eco/apply.tcl eco/functional.tcl eco/netlist.tcl

$(ECO_STAMPS)/%.eco_inputs: FORCE
	@mkdir -p $(@D)
	@test -n "$(INPUTS_$*)" || { echo "eco.mk: no inputs listed for $*"; exit 1; }
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/eco_synth.eco_inputs: $(ECO_STAMPS)/eco_src.done
$(ECO_STAMPS)/functional.eco_inputs: $(ECO_STAMPS)/eco_synth.done $(BASE_ROUTED)

# The patched copy
eco-src: $(ECO_STAMPS)/eco_src.done
$(ECO_STAMPS)/eco_src.done: $(ECO_STAMPS)/eco_src.eco_inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)
	cp $< $@

# The patched RTL synthesised with the base's settings
eco-synth: $(ECO_STAMPS)/eco_synth.done
$(ECO_STAMPS)/eco_synth.done: $(ECO_STAMPS)/eco_synth.eco_inputs
	$(ECO_ORFS) VERILOG_FILES="$$(python3 -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('$(ECO_SRC)/design.json'))['files']))")" \
	    do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# The changed logic copied into the base's routed layout and routed. The netlists of the base
# layout and of the result are each compared with the patched synthesis: the first comparison
# lists the edits, and the second must find none left.
eco-functional: $(ECO_STAMPS)/functional.done
# The stage keeps its routed database after each call of detailed routing (eco/functional.tcl),
# and a run whose inputs match the kept database's resumes from it.
ECO_CHECKPOINT = $(ECO_RESULTS)/5_2_functional.odb
# In the session that ran the global route, the antenna round's detailed routing refuses the
# diode nets' guides as congested (DRT-0352, run eco7) although the routing is clean; a new
# session on the kept database routes them (trial antB). So a run that stops with its routing
# clean is resumed once.
ECO_FUNCTIONAL_RUN = $(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl \
	    ARRAN_ECO_INPUT=$(CURDIR)/$(BASE_RESULTS)/5_3_fillcell.odb ARRAN_ECO_EDITS=$(CURDIR)/$(ECO_RESULTS)/5_0_edits.tcl \
	    ARRAN_ECO_CHECKPOINT=$(CURDIR)/$(ECO_CHECKPOINT) ARRAN_ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_3_fillcell.odb
$(ECO_STAMPS)/functional.done: $(ECO_STAMPS)/functional.eco_inputs
	if cmp -s $< $(ECO_CHECKPOINT).inputs && test -s $(ECO_CHECKPOINT) && test -s $(ECO_CHECKPOINT).calls; then \
	    echo "eco-functional: resuming from $(ECO_CHECKPOINT), call $$(cat $(ECO_CHECKPOINT).calls)"; \
	else \
	    rm -f $(ECO_RESULTS)/5_* && \
	    $(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/eco/netlist.tcl RUN_LOG_NAME_STEM=5_0_base_netlist \
	        ARRAN_NETLIST_DB=$(CURDIR)/$(BASE_RESULTS)/5_3_fillcell.odb ARRAN_NETLIST=$(CURDIR)/$(ECO_RESULTS)/5_0_base.v && \
	    python3 eco/cones.py --reference $(ECO_RESULTS)/1_2_yosys.v --layout $(ECO_RESULTS)/5_0_base.v \
	        --edits $(ECO_RESULTS)/5_0_edits.tcl && \
	    cp $< $(ECO_CHECKPOINT).inputs; \
	fi
	$(ECO_FUNCTIONAL_RUN) RUN_LOG_NAME_STEM=5_0_functional || \
	{ test "$$(cut -d' ' -f2 $(ECO_CHECKPOINT).calls)" = 0 && \
	  echo "eco-functional: routing clean, resuming in a new session" && \
	  $(ECO_FUNCTIONAL_RUN) RUN_LOG_NAME_STEM=5_0_functional_resumed; }
	test -s $(ECO_RESULTS)/5_3_fillcell.odb
	$(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/eco/netlist.tcl RUN_LOG_NAME_STEM=5_0_functional_netlist \
	    ARRAN_NETLIST_DB=$(CURDIR)/$(ECO_RESULTS)/5_3_fillcell.odb ARRAN_NETLIST=$(CURDIR)/$(ECO_RESULTS)/5_0_functional.v
	python3 eco/cones.py --reference $(ECO_RESULTS)/1_2_yosys.v --layout $(ECO_RESULTS)/5_0_functional.v --expect-none
	cp $(ECO_RESULTS)/1_synth.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $@

# The base's repair rounds and GDS on the patched layout
eco-layout: $(ECO_STAMPS)/functional.done
	$(MAKE) --no-print-directory gds FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) $(ECO_SDC)
