# Pirapora-LDL

include flow/settings.mk
include tools/tools.mk

SHELL = /bin/bash
.PHONY: all model cases bench synth floorplan place congestion pictures early checks ci signoff FORCE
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
	signoff run signoff/ldl.toml --only lock,design,bench --out build/signoff-bench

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
$(FLOW_DIR)/$(1).key: $(2) flow/$(3).tcl flow/open.tcl flow/settings.tcl $(SDC) tools/tools.mk $(4) FORCE
	$$(content_key)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key
	@echo "stage: $(1)"
	@STAGE_IN=$(2) STAGE_OUT=$(FLOW_DIR)/$(1) $$(PLACE_ROUTE) flow/$(3).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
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

place: $(SYNTH_DIR)/placed.def

$(SYNTH_DIR)/placed.def: $(FLOW_DIR)/11_detail.odb
	cp $(FLOW_DIR)/11_detail.def $@

# Trial global route of the placed design
congestion: $(FLOW_DIR)/11_detail.odb
	@STAGE_IN=$(FLOW_DIR)/11_detail.odb STAGE_OUT=$(FLOW_DIR)/12_congestion $(PLACE_ROUTE) flow/congestion.tcl \
	    > $(FLOW_DIR)/12_congestion.log 2>&1 || { tail -20 $(FLOW_DIR)/12_congestion.log; exit 1; }
	@tail -n 4 $(FLOW_DIR)/12_congestion.log

# Pictures of the floorplan and the placement
pictures: $(FLOW_DIR)/pictures/5_pdn.png $(FLOW_DIR)/pictures/11_detail.png

$(FLOW_DIR)/pictures/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(FLOW_DIR)/pictures/$*.log 2>&1

# Constraints and taps on the placed design
early: $(SYNTH_DIR)/placed.def
	signoff run signoff/ldl.toml --early $(SYNTH_DIR)/placed.def

# Own checks
checks: $(SYNTH_DIR)/placed.def
	python3 scripts/vt_mix.py --netlist $(SYNTH_DIR)/synth.v --hier $(SYNTH_DIR)/synth_hier.v
	python3 scripts/vt_mix.py --def $(SYNTH_DIR)/placed.def --hier $(SYNTH_DIR)/synth_hier.v --synth $(SYNTH_DIR)/synth.v
	python3 scripts/check_floorplan.py --def $(SYNTH_DIR)/placed.def --synth $(SYNTH_DIR)/synth.v
	python3 scripts/check_floorplan.py --def $(SYNTH_DIR)/placed.def --synth $(SYNTH_DIR)/synth.v --negative

ci: model bench checks early

signoff:
	signoff run signoff/ldl.toml
