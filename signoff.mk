# Sign-off: both levels from a clean checkout to GDS, the sign-off command on each level, then the project's own
# checks on the final databases. Each own check runs its self-test first, which must see it fail on a bad input.

.PHONY: signoff signoff-part signoff-top own-checks
.PHONY: scan-shift-final four-state-final bist-gatesim flat-timing targets ir-levels
.PHONY: four-state-final-selftest bist-gatesim-selftest flat-timing-selftest targets-selftest ir-levels-selftest

signoff: signoff-part signoff-top own-checks

signoff-part: views-part
	signoff run signoff/opb_part.toml -j $(SIGNOFF_JOBS) --record

signoff-top: finish-top
	signoff run signoff/opb_top.toml -j $(SIGNOFF_JOBS) --record

own-checks: scan-shift-final four-state-final bist-gatesim flat-timing targets ir-levels

# scan chains of both levels shifted on the final netlists
scan-shift-final: scan-shift-selftest views-part finish-top
	$(PYTHON) scripts/scan_shift.py

# no control output unknown after reset, on the final netlists
four-state-final: four-state-selftest four-state-final-selftest
	$(PYTHON) scripts/four_state.py --netlist

four-state-final-selftest: views-part finish-top
	$(PYTHON) scripts/four_state.py --netlist --selftest

# the bench's BIST runs at speed on the final netlists
bist-gatesim: bist-gatesim-selftest
	$(PYTHON) scripts/gatesim.py

bist-gatesim-selftest: views-part finish-top
	$(PYTHON) scripts/gatesim.py --selftest

# both levels timed flat in every mode, SS and FF
flat-timing: flat-timing-selftest
	$(PYTHON) scripts/flat_timing.py

flat-timing-selftest: views-part finish-top
	$(PYTHON) scripts/flat_timing.py --selftest

# utilization, edge ratio, channels, SLVT share, skew at port registers, insertion delay
targets: targets-selftest
	$(PYTHON) scripts/targets.py

targets-selftest: views-part finish-top
	$(PYTHON) scripts/targets.py --selftest

# static drop at both levels, workload and scan shift, at measured power
ir-levels: ir-levels-selftest
	$(PYTHON) scripts/ir_levels.py

ir-levels-selftest: views-part finish-top bumps-top
	$(PYTHON) scripts/ir_levels.py --selftest
