SIGNOFF_JOBS ?= 4

.PHONY: function-part function-top model-test four-state four-state-selftest scan-shift-selftest early-part early-top
.PHONY: crossings-part crossings-top faults-top

# the sign-off's function checks: lock, design, bench, coverage and mutants
function-part:
	signoff run signoff/opb_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_part

function-top:
	signoff run signoff/opb_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_top

model-test:
	$(PYTHON) -m unittest discover -s model

# no control output unknown after reset; NETLIST="TOP.v PART.v" runs netlists
four-state:
	$(PYTHON) scripts/four_state.py $(if $(NETLIST),--netlist $(NETLIST))

four-state-selftest:
	$(PYTHON) scripts/four_state.py --selftest

scan-shift-selftest:
	$(PYTHON) scripts/scan_shift.py --selftest

# constraints and taps before routing
early-part: place-part
	signoff run signoff/opb_part.toml --early build/part/place/opb_part.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_part

early-top: synth-top
	signoff run signoff/opb_top.toml --early build/top/synth/opb_top.v -j $(SIGNOFF_JOBS) --out build/signoff/early_top

# The sign-off's crossings check on each level's scan-stage netlist, where the chains are stitched, so that the
# [[crossing]] entries are held to the netlist's register names before any layout. The top's runs in a build folder
# of its own, on partition views that the top's views stage writes from the partition's scan stage at the check's
# three corners.
CROSSINGS_TOP = build/flow/crossings

crossings-part: scan-part
	signoff run signoff/opb_part.toml --only crossings -j $(SIGNOFF_JOBS) -D part_final=scan --out build/signoff/crossings_part

crossings-top: scan-part
	$(TOP_STAGES) scan PARTITION_VIEWS=$(CROSSINGS_TOP)/views "VIEWS_CORNERS=SS TT FF" --build $(CROSSINGS_TOP)
	signoff run signoff/opb_top.toml --only crossings -j $(SIGNOFF_JOBS) -D top_build=$(CROSSINGS_TOP) -D top_final=scan \
	  -D part_views=$(CROSSINGS_TOP)/views --out build/signoff/crossings_top

# the planted faults of signoff/opb_top.toml ([[fault]]), each in a copy of the project and its build
faults-top:
	signoff run signoff/opb_top.toml --only faults -j $(SIGNOFF_JOBS) --out build/signoff/faults_top
