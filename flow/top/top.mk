TOP_STAGES = python3 flow/top/stages.py

.PHONY: synth-top floorplan-top place-top bumps-top ir-top scan-top cts-top route-top eco-top finish-top views-top

synth-top:
	$(TOP_STAGES) synth

# The top reads the routed partition's views (PARTITION_VIEWS), and the runner stops if they are missing. The
# partition's own flow is left to make them.
floorplan-top:
	$(TOP_STAGES) floorplan

place-top:
	$(TOP_STAGES) place

# the bump map (signoff/opb_top.power.toml) from the top's grid, which the sign-off's ir check and ir-levels read
bumps-top: place-top
	python3 scripts/bumps.py build/top/pdn/opb_top.def

# the top's drop on its placed grid at the planned power: an estimate, apart from the sign-off
ir-top: bumps-top
	$(TOP_STAGES) ir

scan-top:
	$(TOP_STAGES) scan $(FLOW_ARGS)

cts-top:
	$(TOP_STAGES) cts $(FLOW_ARGS)

route-top:
	$(TOP_STAGES) route $(FLOW_ARGS)

eco-top:
	$(TOP_STAGES) eco $(FLOW_ARGS)

finish-top:
	$(TOP_STAGES) finish $(FLOW_ARGS)

# the top's own abstract LEF and Liberty at SS, TT and FF, from the final database, for the hand-off
views-top:
	$(TOP_STAGES) views_top $(FLOW_ARGS)
