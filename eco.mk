# Functional ECO: the mends of the resets, the event crossings and the clock filter's walk
# restart. The frozen RTL, constraints and flow stay as release 1.4 built them, so that make
# rebuilds the base layout. The change to the RTL, the bench and the constraints is
# eco/reset_crossings.patch, applied to a copy under build/eco/src, which the bench, the mutants
# and the mended variant's layout take (Makefile: SOURCE_ROOT). Included by the Makefile.

ECO_PATCH    = eco/reset_crossings.patch
ECO_SRC      = build/eco/src
ECO_STAMPS   = build/flow/stamps/eco
ECO_COPIED   = $(RTL) design.json tb/arran_ttr_tb.sv model/arran_model_pkg.sv constraints/func.sdc constraints/shift.sdc

.PHONY: eco-src eco-layout

INPUTS_eco_src        = $(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py

$(ECO_STAMPS)/%.eco_inputs: FORCE
	@mkdir -p $(@D)
	@test -n "$(INPUTS_$*)" || { echo "eco.mk: no inputs listed for $*"; exit 1; }
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patched copy
eco-src: $(ECO_STAMPS)/eco_src.done
$(ECO_STAMPS)/eco_src.done: $(ECO_STAMPS)/eco_src.eco_inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)
	cp $< $@

# The patched RTL laid out from synthesis to GDS in the mended variant, with the repair rounds and
# the finishing round; the base's placement gives the outline's pins first
eco-layout: eco-src
	$(MAKE) --no-print-directory place NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory gds FLOW_VARIANT=mended NUM_CORES=$(NUM_CORES)
