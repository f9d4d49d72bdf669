# Hand-off views of the final layout

.PHONY: picture pin-order vt-report congestion-compare repair-cells hold-without scan-diagnosis power-breakdown \
    gating-plan pins-table clock-crossing

# Name the build files by their full paths as prerequisites, which no rule makes, so that
# these views follow a finished flow run but never start one. A missing file stops make.
HANDOFF_RUN = $(shell git rev-parse --short HEAD)
HANDOFF_DEF = $(SYNTH_DIR)/final.def
HANDOFF_ROUTE = $(FLOW_DIR)/congestion/final
# The placement of the release before the port ECO, whose trial route the final one is compared to
RELEASED_PLACEMENT = $(FLOW_DIR)/18_eco
# East of bank 3, where the release's route was most congested, in um
CONGESTION_BOX = 160 40 223.83 140.4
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

# Trial global routes from scratch, congestion allowed, of the released placement and of the
# final one, with their overflow east of bank 3 as a report; then the check that the nets that
# the ECO routed again lay no more wire there than before, after a reversed pair is seen to fail
congestion-compare: $(HANDOFF_ROUTE).congestion.rpt $(FLOW_DIR)/congestion/released.congestion.rpt \
        scripts/congestion_count.py scripts/route_diff.py
	python3 scripts/congestion_count.py --before $(FLOW_DIR)/congestion/released.congestion.rpt \
	    --after $(HANDOFF_ROUTE).congestion.rpt --box $(CONGESTION_BOX) --label "east of bank 3"
	python3 scripts/route_diff.py --before $(FINAL).def --after $(RELEASED_PLACEMENT).def \
	    --box $(CONGESTION_BOX) --label "east of bank 3" > $(FLOW_DIR)/congestion/reversed.txt || true
	grep "FAIL, the change lays more wire" $(FLOW_DIR)/congestion/reversed.txt
	python3 scripts/route_diff.py --before $(RELEASED_PLACEMENT).def --after $(FINAL).def \
	    --box $(CONGESTION_BOX) --label "east of bank 3"

$(FLOW_DIR)/congestion/final.congestion.rpt: $(call handoff_inputs,$(FINAL).def) flow/congestion.tcl
	@mkdir -p $(dir $@)
	STAGE_IN=$(FINAL).odb STAGE_OUT=$(FLOW_DIR)/congestion/final $(PLACE_ROUTE) flow/congestion.tcl \
	    > $(FLOW_DIR)/congestion/final.log 2>&1 || { tail -5 $(FLOW_DIR)/congestion/final.log; exit 1; }
	cp $(FINAL).def $(FLOW_DIR)/congestion/final.def

$(FLOW_DIR)/congestion/released.congestion.rpt: $(call handoff_inputs,$(RELEASED_PLACEMENT).def) flow/congestion.tcl
	@mkdir -p $(dir $@)
	STAGE_IN=$(RELEASED_PLACEMENT).odb STAGE_OUT=$(FLOW_DIR)/congestion/released $(PLACE_ROUTE) flow/congestion.tcl \
	    > $(FLOW_DIR)/congestion/released.log 2>&1 || { tail -5 $(FLOW_DIR)/congestion/released.log; exit 1; }

# Cells that layout repair added, by kind, path class and unit
repair-cells: $(call handoff_inputs,$(HANDOFF_DEF) $(SYNTH_DIR)/synth.v) scripts/repair_cells.py
	python3 scripts/repair_cells.py --def $(HANDOFF_DEF) --synth $(SYNTH_DIR)/synth.v --report $(SYNTH_DIR)/repair_cells.txt

# Power of the signed-off layout by class (clock tree, registers, logic, repair cells by kind,
# macros), from the sign-off run's instance table and figures, after 1 mW planted on one instance
# is seen to break the closing check. The inputs are no prerequisites, so that no rule of the
# flow can start; the script stops on a missing one. Run it on another build by setting
# SIGNOFF_OUT and SYNTH_DIR, or POWER_DEF, POWER_SYNTH and POWER_REPORT.
POWER_DEF ?= $(SYNTH_DIR)/final.def
POWER_SYNTH ?= $(SYNTH_DIR)/synth.v
POWER_REPORT ?= $(SYNTH_DIR)/power_breakdown.rst
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT) --def $(POWER_DEF) --synth $(POWER_SYNTH)

power-breakdown: scripts/power_breakdown.py scripts/repair_cells.py
	$(POWER_BREAKDOWN) --plant
	$(POWER_BREAKDOWN) --report $(POWER_REPORT)

# Frozen pin table of the pin stage, written once from the abstract of release 1.2
pins-table:
	python3 scripts/freeze_pins.py --commit 3529b03 --out flow/pins_frozen.tsv

# Clock gating plan: the synthesized gates by unit, with the saving estimated from the activity
# and instance power of an earlier sign-off run of the ungated design (GATING_BASE), whose
# registers carry the same names. The table in doc/plan.rst, Clock gating, comes from this.
GATING_BASE ?= build/signoff-1.2

gating-plan: $(SYNTH_DIR)/synth.v scripts/gating_plan.py
	python3 scripts/gating_plan.py --record $(SYNTH_DIR)/synth_registers.tsv --netlist $(SYNTH_DIR)/synth.v \
	    --previous $(GATING_BASE)

# Hold into one endpoint with and without given hold buffers, at the fast corner of each mode,
# on the released layout before the port ECO
HOLD_ENDPOINT = u_ingress.write_data[36]$$_DFFE_PP_/D
HOLD_BUFFERS = hold13842 hold13843 hold13844
hold_mode_func = constraints/ldl_func.sdc constraints/ldl_func_signoff.sdc
hold_mode_shift = constraints/ldl_shift.sdc
hold_mode_flow = constraints/ldl_func.sdc

hold-without: $(call handoff_inputs,$(RELEASED_PLACEMENT).def) scripts/hold_without.tcl
	@mkdir -p $(FLOW_DIR)/hold
	@for mode in flow func shift; do \
	    case $$mode in func) sdc="$(hold_mode_func)";; shift) sdc="$(hold_mode_shift)";; *) sdc="$(hold_mode_flow)";; esac; \
	    HOLD_MODE=$$mode HOLD_SDC="$$sdc" HOLD_SPEF=$(RELEASED_PLACEMENT).spef HOLD_ENDPOINT='$(HOLD_ENDPOINT)' \
	    HOLD_BUFFERS="$(HOLD_BUFFERS)" STAGE_IN=$(RELEASED_PLACEMENT).odb STAGE_OUT=$(FLOW_DIR)/hold/$$mode \
	    $(PLACE_ROUTE) scripts/hold_without.tcl > $(FLOW_DIR)/hold/$$mode.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/hold/$$mode.log; exit 1; }; \
	    grep -h "^hold_without:" $(FLOW_DIR)/hold/$$mode.log; \
	done

# Clock leaf, gate and skew of each pair of scan chain neighbours at FF in the shift mode, with
# the hold slack of its shift path with and without its hold buffers, in one session
SCAN_DB ?= $(FINAL)
SCAN_SPEF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
SCAN_DIR = build/scan-diagnosis

scan-diagnosis: private THREADS = 4
scan-diagnosis: $(call handoff_inputs,$(SCAN_DB).odb $(SCAN_SPEF)) scripts/scan_diagnosis.tcl \
        constraints/ldl_shift.sdc flow/open.tcl flow/settings.tcl
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/summary.txt $(SCAN_DIR)/pairs.tsv $(SCAN_DIR)/leaves.tsv
	@set -o pipefail; STAGE_IN=$(SCAN_DB).odb STAGE_OUT=$(SCAN_DIR) SCAN_SPEF=$(SCAN_SPEF) \
	    $(PLACE_ROUTE) scripts/scan_diagnosis.tcl 2>&1 | tee $(SCAN_DIR)/scan_diagnosis.log \
	    | grep -E "^(scan diagnosis:|Error|\[ERROR)"
	@cat $(SCAN_DIR)/summary.txt

# Worst paths between the two clocks at SS and FF, with the clocks in phase at the driving cells'
# inputs as constrained and at the pins, one session each
CROSSING_DIR = $(FLOW_DIR)/crossing
CROSSING_SDC = constraints/ldl_func.sdc constraints/ldl_func_signoff.sdc
clock-crossing: $(call handoff_inputs,$(HANDOFF_DEF) $(FINAL).spef) scripts/clock_crossing.tcl
	@mkdir -p $(CROSSING_DIR)
	@status=0; for delivery in constrained pins; do for corner in SS FF; do \
	    log=$(CROSSING_DIR)/$${delivery}_$$corner.log; \
	    CROSSING_CORNER=$$corner CROSSING_DELIVERY=$$delivery CROSSING_DEF=$(HANDOFF_DEF) \
	        CROSSING_SPEF=$(FINAL).spef CROSSING_SDC="$(CROSSING_SDC)" \
	        openroad -no_init -no_splash -exit scripts/clock_crossing.tcl > $$log 2>&1 || status=1; \
	    grep -h "^clock crossing: $$delivery \|FAIL" $$log || status=1; \
	done; done; exit $$status
