# Hand-off: into build/handoff/LEVEL for each level, the final database, GDS (the top's with the partition merged, as
# it passed lvs), abstract LEF, Liberty at SS, TT and FF, the final netlist with and without supply pins, the SPEF of
# each extraction corner and the SDC of each mode at each corner, with a manifest of sizes, sha256 and the commit.
# Nothing under build/ is committed.
#
# The views and the final databases come from the content-stamped stages, which rerun only when their inputs changed.
# The SPEF and the SDC are copied from the sign-off's own output (parasitics/CORNER.spef and
# timing/MODE/CORNER/effective.sdc under build/signoff/LEVEL), as the sign-off read them, so the sign-off runs here only
# where its report is missing, lacks a check that the hand-off takes or is not of the files as they are now; without
# --record, so that the hand-off changes nothing committed. A run that fails (exit 1) still leaves its output, and the
# hand-off then judges what it takes from it: lvs passed on the GDS, and the report of the database handed off.

HANDOFF = $(PYTHON) scripts/handoff.py
HANDOFF_OUT ?= build/handoff
# more options for scripts/handoff.py, for example other build folders
HANDOFF_ARGS ?=

.PHONY: handoff handoff-selftest handoff-signoff-part handoff-signoff-top

handoff: handoff-selftest views-part views-top handoff-signoff-part handoff-signoff-top
	$(HANDOFF) --out $(HANDOFF_OUT) $(HANDOFF_ARGS)

# the hand-off must fail on an incomplete fixture (tests/cases/handoff)
handoff-selftest:
	$(HANDOFF) --selftest

handoff-signoff-part: views-part
	$(HANDOFF) --current build/signoff/opb_part || signoff run signoff/opb_part.toml -j $(SIGNOFF_JOBS) || [ $$? -eq 1 ]

# the top's sign-off reads the partition's run for its levels check
handoff-signoff-top: finish-top handoff-signoff-part
	$(HANDOFF) --current build/signoff/opb_top || signoff run signoff/opb_top.toml -j $(SIGNOFF_JOBS) || [ $$? -eq 1 ]
