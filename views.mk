# Hand-off views of the block, from the final routed database of $(FLOW_VARIANT), into build/views.
# Included by the Makefile after RESULTS and STAMPS are set.

VIEWS = build/views

.PHONY: views views-faults

# GDS, netlists, scan description, SDC per mode, LEF, hold-buffer report, then SPEF and Liberty per corner
views: $(STAMPS)/gds.done
	VIEWS_RESULTS=$(RESULTS) VIEWS_OUT=$(VIEWS) bash scripts/views.sh

# Each view check run on a broken copy of the views, where it must fail
views-faults:
	VIEWS_RESULTS=$(RESULTS) VIEWS_OUT=$(VIEWS) bash scripts/views.sh --faults
