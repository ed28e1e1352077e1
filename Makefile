PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
FLOW = $(PYTHON) scripts/flow.py
# NAME=value settings for the flow, for example FLOW_ARGS="PLACE_DENSITY=0.55"
FLOW_ARGS ?=

.PHONY: all ci synth-part floorplan-part pdn-part place-part picture-part check-floorplan check-floorplan-selftest
.PHONY: cell-counts clean

# the partition from RTL to GDS and its views for the top
all: views-part check-floorplan

# the test command: function checks at both levels, own checks, the partition through placement, early sign-off,
# crossings on the scan stages' netlists, and last the planted faults, since each copies the build folder
CI_CHECKS = function-part function-top model-test four-state four-state-selftest scan-shift-selftest
CI_CHECKS += check-floorplan check-floorplan-selftest early-part early-top crossings-part crossings-top
CI_CHECKS += handoff-selftest
ci: $(CI_CHECKS)
	$(MAKE) faults-top

# partition
synth-part:
	$(FLOW) part synth $(FLOW_ARGS)

floorplan-part:
	$(FLOW) part floorplan $(FLOW_ARGS)

pdn-part:
	$(FLOW) part pdn $(FLOW_ARGS)

place-part:
	$(FLOW) part place $(FLOW_ARGS)

# layout picture of the placed partition for the run records
picture-part: place-part
	cp build/part/place/opb_part.png runs/opb_part_placed.png

include flow/part/backend.mk
include flow/top/top.mk
include verify.mk
include signoff.mk
include handoff.mk

check-floorplan: place-part
	$(PYTHON) scripts/check_floorplan.py $(FLOW_ARGS)

check-floorplan-selftest: place-part
	$(PYTHON) scripts/check_floorplan.py --selftest

# cells of the partition at each lane window, and of the top without its partitions
cell-counts:
	for window in 2 4 8; do \
	  $(FLOW) part synth SYNTH_LANE_WINDOW=$$window --build build/flow/cells/lane$$window || exit 1; \
	done
	$(FLOW) top synth --build build/flow/cells/top
	@grep -H -E "^ +[0-9]+ +[0-9.E+]+ cells$$|fakeram" build/flow/cells/*/synth/stat.rpt

clean:
	rm -rf build/part build/flow
