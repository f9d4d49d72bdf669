# Hand-off views of the final layout

.PHONY: picture pin-order vt-report

# Name the build files by their full paths as prerequisites, which no rule makes, so that
# these views follow a finished flow run but never start one. A missing file stops make.
HANDOFF_RUN = $(shell git rev-parse --short HEAD)
HANDOFF_DEF = $(SYNTH_DIR)/final.def
HANDOFF_ROUTE = $(FLOW_DIR)/13_global_route
handoff_inputs = $(abspath $(1))

# Pictures of the final layout and of its global route congestion
picture: runs/ldl_final.png runs/ldl_congestion.png

runs/ldl_final.png: $(call handoff_inputs,$(HANDOFF_DEF) $(SYNTH_DIR)/synth.v $(UNITS)) \
        scripts/picture.py scripts/pin_order.py scripts/vt_mix.py flow/settings.tcl
	python3 scripts/picture.py layout --def $(HANDOFF_DEF) --units $(UNITS) --synth $(SYNTH_DIR)/synth.v \
	    --run $(HANDOFF_RUN) --out $@

runs/ldl_congestion.png: $(call handoff_inputs,$(HANDOFF_ROUTE).def $(HANDOFF_ROUTE).congestion.rpt) \
        scripts/picture.py flow/settings.tcl
	python3 scripts/picture.py congestion --def $(HANDOFF_ROUTE).def --congestion $(HANDOFF_ROUTE).congestion.rpt \
	    --run $(HANDOFF_RUN) --out $@

# Pin order, after a check that a DEF without pins or with a pin off the edges fails
pin-order: views/ldl_pins.rst

views/ldl_pins.rst: $(call handoff_inputs,$(HANDOFF_DEF)) scripts/pin_order.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_order.py --def $(HANDOFF_DEF) --negative
	python3 scripts/pin_order.py --def $(HANDOFF_DEF) --run $(HANDOFF_RUN) --out $@

# Vt mix by unit
vt-report: views/ldl_vt_mix.rst

views/ldl_vt_mix.rst: $(call handoff_inputs,$(HANDOFF_DEF) $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth_hier.v) \
        scripts/vt_mix.py
	@mkdir -p $(dir $@)
	python3 scripts/vt_mix.py --def $(HANDOFF_DEF) --hier $(SYNTH_DIR)/synth_hier.v --synth $(SYNTH_DIR)/synth.v \
	    --run $(HANDOFF_RUN) --report $@
