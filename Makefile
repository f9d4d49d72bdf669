# Pirapora-LDL

include flow/settings.mk
include tools/tools.mk
-include flow/views.mk flow/handoff.mk flow/equiv.mk

SHELL = /bin/bash
.PHONY: all model cases bench synth floorplan stitched place congestion pictures equiv-placed early \
        checks checks-placed ir-cts ci final equiv-final signoff signoff-run own-checks FORCE
.DELETE_ON_ERROR:

all: place checks

# Model and cases
model:
	python3 model/test_fp.py
	python3 model/test_recip.py
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Rewrite a key only when the content of its inputs changes, so that a stage reruns on
# changed content and not on a new time stamp.
define content_key
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $@ changed"; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.key: $(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC) FORCE
	$(content_key)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.key
	@echo "synth: $(FILE_LIST) into $(SYNTH_DIR)"
	@$(SYNTHESIZE) $(SYNTH_DIR) $(FILE_LIST) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^synth:" $(SYNTH_DIR)/synth.log

$(UNITS): $(SYNTH_DIR)/synth.v scripts/vt_mix.py
	python3 scripts/vt_mix.py --hier $(SYNTH_DIR)/synth_hier.v --write-units $@

# Layout stages, each from the database of the one before
define stage
$(FLOW_DIR)/$(1).key: $(2) flow/$(3).tcl flow/open.tcl flow/checks.tcl flow/settings.tcl $(SDC) tools/tools.mk $(4) FORCE
	$$(content_key)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key
	@echo "stage: $(1)"
	@STAGE_IN=$(2) STAGE_OUT=$(FLOW_DIR)/$(1) timeout $(STAGE_TIMEOUT) $$(PLACE_ROUTE) flow/$(3).tcl \
	    > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# Define each stage from its name:script pair, chained to the one before. The stages that
# read the unit table also depend on it.
stage_name = $(word 1,$(subst :, ,$(1)))
stage_script = $(word 2,$(subst :, ,$(1)))
stage_extra = $(if $(filter vt_plan place,$(call stage_script,$(1))),$(UNITS))
previous = $(SYNTH_DIR)/synth.v
$(foreach pair,$(STAGES),\
    $(eval $(call stage,$(call stage_name,$(pair)),$(previous),$(call stage_script,$(pair)),$(call stage_extra,$(pair))))\
    $(eval previous = $(FLOW_DIR)/$(call stage_name,$(pair)).odb))

floorplan: $(FLOW_DIR)/5_pdn.odb

stitched: $(STITCHED).odb

place: $(SYNTH_DIR)/placed.def

$(SYNTH_DIR)/placed.def: $(FLOW_DIR)/11_detail.odb
	cp $(FLOW_DIR)/11_detail.def $@

# Trial global route of the placed design
congestion: $(FLOW_DIR)/11_detail.odb
	@STAGE_IN=$(FLOW_DIR)/11_detail.odb STAGE_OUT=$(FLOW_DIR)/12_congestion $(PLACE_ROUTE) flow/congestion.tcl \
	    > $(FLOW_DIR)/12_congestion.log 2>&1 || { tail -20 $(FLOW_DIR)/12_congestion.log; exit 1; }
	@tail -n 4 $(FLOW_DIR)/12_congestion.log

# Netlist of a stage
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb flow/netlist.tcl
	@STAGE_IN=$< STAGE_OUT=$(FLOW_DIR)/$* $(PLACE_ROUTE) flow/netlist.tcl > $(FLOW_DIR)/$*.netlist.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$*.netlist.log; exit 1; }

# Equivalence of the stitched placement and the RTL
equiv-placed: $(STITCHED).v
	$(EQUIVALENCE) $(SYNTH_DIR)/equiv-placed $(STITCHED).v $(FILE_LIST) $(SYNTH_DIR)/stages

# Pictures of the floorplan and the placement
pictures: $(FLOW_DIR)/pictures/5_pdn.png $(FLOW_DIR)/pictures/11_detail.png

$(FLOW_DIR)/pictures/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(FLOW_DIR)/pictures/$*.log 2>&1

# Drop estimate of the grid once the clock tree stands
ir-cts: $(FLOW_DIR)/12_cts.odb flow/ir.tcl
	@mkdir -p $(FLOW_DIR)/ir
	@STAGE_IN=$(FLOW_DIR)/12_cts.odb STAGE_OUT=$(FLOW_DIR)/ir/cts $(PLACE_ROUTE) flow/ir.tcl \
	    > $(FLOW_DIR)/ir-cts.log 2>&1 || { tail -5 $(FLOW_DIR)/ir-cts.log; exit 1; }
	@grep "^ir:" $(FLOW_DIR)/ir-cts.log

# Constraints and taps on the stitched placement
early: $(STITCHED).odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(STITCHED).def --out build/signoff-early

# Own checks
checks: $(SYNTH_DIR)/placed.def
	python3 scripts/vt_mix.py --netlist $(SYNTH_DIR)/synth.v --hier $(SYNTH_DIR)/synth_hier.v
	python3 scripts/vt_mix.py --def $(SYNTH_DIR)/placed.def --hier $(SYNTH_DIR)/synth_hier.v --synth $(SYNTH_DIR)/synth.v
	python3 scripts/check_floorplan.py --def $(SYNTH_DIR)/placed.def --synth $(SYNTH_DIR)/synth.v
	python3 scripts/check_floorplan.py --def $(SYNTH_DIR)/placed.def --synth $(SYNTH_DIR)/synth.v --negative

checks-placed: $(STITCHED).odb
	python3 scripts/vt_mix.py --netlist $(SYNTH_DIR)/synth.v --hier $(SYNTH_DIR)/synth_hier.v
	python3 scripts/vt_mix.py --def $(STITCHED).def --hier $(SYNTH_DIR)/synth_hier.v --synth $(SYNTH_DIR)/synth.v
	python3 scripts/check_floorplan.py --def $(STITCHED).def --synth $(SYNTH_DIR)/synth.v
	python3 scripts/check_floorplan.py --def $(STITCHED).def --synth $(SYNTH_DIR)/synth.v --negative

# Continuous integration, one step after the other
ci:
	$(MAKE) model
	$(MAKE) bench
	$(MAKE) stitched
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) ir-cts
	$(MAKE) checks-placed

# Final layout and its GDS
final: $(SYNTH_DIR)/final.def $(SYNTH_DIR)/final.gds

$(SYNTH_DIR)/final.def: $(FINAL).odb
	cp $(FINAL).def $@

$(SYNTH_DIR)/final.gds: $(SYNTH_DIR)/final.def flow/gds.py
	@klayout -zz -r flow/gds.py -rd layout_def=$< -rd out=$@ > $(SYNTH_DIR)/gds.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/gds.log; exit 1; }
	@tail -1 $(SYNTH_DIR)/gds.log

# Equivalence of the final netlist and the RTL
equiv-final: $(FINAL).v
	$(check_equiv_final)

# Clock gating of the final and of the synthesized netlist, each passing only once a gate taken
# out in memory is caught
.PHONY: clock-gating clock-gating-synth
clock-gating: $(FINAL).v
	$(check_clock_gating)

clock-gating-synth: $(SYNTH_DIR)/synth.v
	python3 scripts/clock_gating_count.py --netlist $< --record $(SYNTH_DIR)/synth_registers.tsv \
	    --out $(SYNTH_DIR)/own/clock_gating_synth --plant

# Sign-off: the views of the final layout, its whole sign-off run and the own checks, every step
# run whatever the others give
signoff: final
	@status=0; $(MAKE) views || status=1; $(MAKE) signoff-run || status=1; \
	    $(MAKE) own-checks || status=1; exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Run each own check, and fail only on a miss that signoff/pending does not list
# A pending row without a colon names an own check.
OWN_CHECKS = equiv_final vt_mix floorplan scan_shift reset_rtl reset_netlist pivot_loop clock_tree views port_wires \
    clock_gating period spares
check_period = python3 scripts/check_period.py --negative
check_spares = python3 scripts/spare_map.py --def $(SYNTH_DIR)/final.def --revision 0x03 --negative
check_equiv_final = $(EQUIVALENCE) $(SYNTH_DIR)/equiv-final $(FINAL).v $(FILE_LIST) $(SYNTH_DIR)/stages
check_vt_mix = python3 scripts/vt_mix.py --def $(SYNTH_DIR)/final.def --hier $(SYNTH_DIR)/synth_hier.v \
    --synth $(SYNTH_DIR)/synth.v
check_floorplan = python3 scripts/check_floorplan.py --def $(SYNTH_DIR)/final.def --synth $(SYNTH_DIR)/synth.v
check_scan_shift = tests/scan/run_scan.sh $(FINAL).v
check_reset_rtl = tests/reset/run_reset.sh rtl
check_reset_netlist = tests/reset/run_reset.sh netlist $(FINAL).v
check_pivot_loop = python3 tests/unit/pivot/run.py
check_views = $(MAKE) --no-print-directory views-check
check_port_wires = $(MAKE) --no-print-directory port-wires
check_clock_tree = CLOCK_CORNER=TT CLOCK_PIN_LIMIT=60 CLOCK_SDC=$(SDC) CLOCK_DEF=$(SYNTH_DIR)/final.def CLOCK_SPEF=$(FINAL).spef \
    openroad -no_init -exit scripts/clock_tree_report.tcl
check_clock_gating = python3 scripts/clock_gating_count.py --netlist $(FINAL).v --record $(SYNTH_DIR)/synth_registers.tsv \
    --out $(SYNTH_DIR)/own/clock_gating --plant

own-checks: $(SYNTH_DIR)/final.def $(FINAL).v
	@mkdir -p $(SYNTH_DIR)/own
	@missed=""; unlisted=""; \
	$(foreach check,$(OWN_CHECKS),\
	    echo "own: $(check)"; \
	    if $(check_$(check)) > $(SYNTH_DIR)/own/$(check).log 2>&1; then \
	        echo "own: $(check) PASS"; \
	    else \
	        tail -5 $(SYNTH_DIR)/own/$(check).log; echo "own: $(check) FAIL, log $(SYNTH_DIR)/own/$(check).log"; \
	        missed="$$missed $(check)"; \
	        grep -q "^$(check)\b" signoff/pending 2>/dev/null || unlisted="$$unlisted $(check)"; \
	    fi;) \
	echo "own: missed:$${missed:- none}; not in signoff/pending:$${unlisted:- none}"; \
	test -z "$$unlisted"
