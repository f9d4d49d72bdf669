# Hand-off views

# The views are built from the final database as it stands, and never rerun the flow. Its DEF,
# which the last stage writes after the database and which has no rule, stands for it here.
VIEWS_DIR = build/views
VIEWS_DB ?= $(FINAL)
VIEWS_GDS ?= $(SYNTH_DIR)/final.gds
VIEWS_THREADS = 4
HANDOFF_MODES = func shift
view_corner_ss = slow
view_corner_ff = fast
VIEW_COPIES = views/ldl.lef views/ldl_ss.lib views/ldl_ff.lib $(HANDOFF_MODES:%=views/ldl_%.sdc)

.PHONY: views views-check port-wires

views: $(VIEWS_DIR)/ldl.gds $(VIEWS_DIR)/ldl.v $(VIEWS_DIR)/ldl_ss.spef $(VIEWS_DIR)/ldl_ff.spef $(VIEW_COPIES)
	@echo "views: $(VIEWS_DIR) from $(VIEWS_DB).odb, text views copied to views/"

$(VIEWS_DIR)/%: private THREADS = $(VIEWS_THREADS)

# Layout and netlist
$(VIEWS_DIR)/ldl.gds: $(VIEWS_DB).def
	@mkdir -p $(dir $@)
	@test $(VIEWS_GDS) -nt $< || { echo "views: $(VIEWS_GDS) is older than $<, make final first"; exit 1; }
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/ldl.v: $(VIEWS_DB).def flow/netlist.tcl flow/open.tcl
	@mkdir -p $(dir $@)
	@STAGE_IN=$(VIEWS_DB).odb STAGE_OUT=$(VIEWS_DIR)/ldl $(PLACE_ROUTE) flow/netlist.tcl > $(VIEWS_DIR)/ldl_netlist.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/ldl_netlist.log; exit 1; }
	@echo "views: $@"

# Abstract
$(VIEWS_DIR)/ldl.lef: $(VIEWS_DB).def flow/views_lef.tcl
	@mkdir -p $(dir $@)
	@STAGE_IN=$(VIEWS_DB).odb STAGE_OUT=$(VIEWS_DIR)/ldl $(PLACE_ROUTE) flow/views_lef.tcl > $(VIEWS_DIR)/ldl_lef.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/ldl_lef.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/ldl_lef.log

# Hand-off constraints, first without the clock arrivals, which the extracted layout then gives
$(VIEWS_DIR)/ldl_%_draft.sdc: constraints/handoff_sdc.py $(SIGNOFF_CONFIG) $(wildcard constraints/*.sdc)
	python3 constraints/handoff_sdc.py --mode $* --out $@

$(VIEWS_DIR)/ldl_%.sdc: constraints/handoff_sdc.py $(SIGNOFF_CONFIG) $(wildcard constraints/*.sdc) \
                        $(VIEWS_DIR)/ldl_ss.arrival $(VIEWS_DIR)/ldl_ff.arrival
	python3 constraints/handoff_sdc.py --mode $* --arrivals $(VIEWS_DIR)/ldl_ss.arrival $(VIEWS_DIR)/ldl_ff.arrival --out $@

# Parasitics and clock arrivals, one corner a session
$(VIEWS_DIR)/ldl_%.spef $(VIEWS_DIR)/ldl_%.arrival: $(VIEWS_DB).def $(VIEWS_DIR)/ldl_func_draft.sdc \
                                                    flow/views_extract.tcl flow/open.tcl flow/settings.tcl $(VIEWS_TIMER_HOOK)
	@echo "views: extracting at $(view_corner_$*)"
	@VIEWS_CORNER=$(view_corner_$*) STAGE_IN=$(VIEWS_DB).odb STAGE_OUT=$(VIEWS_DIR)/ldl_$* SDC=$(VIEWS_DIR)/ldl_func_draft.sdc \
	    VIEWS_TIMER=$(VIEWS_TIMER_HOOK) $(PLACE_ROUTE) flow/views_extract.tcl > $(VIEWS_DIR)/ldl_$*_extract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/ldl_$*_extract.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/ldl_$*_extract.log

# Timing models, one corner a session, from the functional hand-off constraints
$(VIEWS_DIR)/ldl_%.lib: $(VIEWS_DB).def $(VIEWS_DIR)/ldl_%.spef $(VIEWS_DIR)/ldl_func.sdc \
                        flow/views_model.tcl flow/open.tcl flow/settings.tcl $(VIEWS_TIMER_HOOK)
	@echo "views: timing model at $(view_corner_$*)"
	@VIEWS_CORNER=$(view_corner_$*) VIEWS_SPEF=$(VIEWS_DIR)/ldl_$*.spef STAGE_IN=$(VIEWS_DB).odb STAGE_OUT=$(VIEWS_DIR)/ldl_$* \
	    SDC=$(VIEWS_DIR)/ldl_func.sdc VIEWS_TIMER=$(VIEWS_TIMER_HOOK) $(PLACE_ROUTE) flow/views_model.tcl > $(VIEWS_DIR)/ldl_$*_model.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/ldl_$*_model.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/ldl_$*_model.log

# Committed copies
$(VIEW_COPIES): views/%: $(VIEWS_DIR)/%
	@mkdir -p $(dir $@)
	cp $< $@

# Each model against the block's own timing at its corner, and once against a planted fault
COMPARE_VIEWS = python3 scripts/compare_views.py --netlist $(VIEWS_DIR)/ldl.v --sdc views/ldl_func.sdc \
    --work $(VIEWS_DIR)/compare

views-check: views
	@status=0; \
	$(COMPARE_VIEWS) --corner SS --spef $(VIEWS_DIR)/ldl_ss.spef --model views/ldl_ss.lib --plant || status=1; \
	$(COMPARE_VIEWS) --corner FF --spef $(VIEWS_DIR)/ldl_ff.spef --model views/ldl_ff.lib || status=1; \
	exit $$status

# Wire and distance of every signal port on the final layout, judged at the sign-off run's slow
# extraction, after a planted long wire on one port is seen to fail. The flow's own extraction
# is reported beside it.
SIGNOFF_OUT ?= build/signoff/ldl
PORT_WIRES = python3 scripts/port_wires.py --def $(SYNTH_DIR)/final.def
PORT_WIRES_PLANT = s_axis_tdata[0]

port-wires: $(SYNTH_DIR)/final.def $(VIEWS_DIR)/ldl_ss.spef scripts/port_wires.py
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "port-wires: no $(SIGNOFF_OUT)/parasitics/SS.spef, run the sign-off first"; exit 1; }
	$(PORT_WIRES) --spef $(SIGNOFF_OUT)/parasitics/SS.spef --plant '$(PORT_WIRES_PLANT)'
	-$(PORT_WIRES) --spef $(VIEWS_DIR)/ldl_ss.spef --report $(VIEWS_DIR)/port_wires_flow.txt | tail -3
	$(PORT_WIRES) --spef $(SIGNOFF_OUT)/parasitics/SS.spef --report $(VIEWS_DIR)/port_wires.txt
