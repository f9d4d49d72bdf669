# Metal ECO sources and bench
# These rules build release 1.5.1 on release 1.5's layout and run at commit 4f20154, whose
# Makefile includes this file; the patches no longer apply to the RTL of release 1.6.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(sort $(shell find rtl tb model tests/reset -type f -not -name '*.pyc')) $(ECO_PATCHES) eco/eco.mk
ECO_SIGNOFF = signoff/ldl_eco.toml

.PHONY: eco-source eco-bench

# Rebuild the patched copy of rtl, tb, model and the reset test only when the content of its inputs changes.
# A patch that needs fuzz, or that is already applied, stops the build, because its hunks no
# longer sit on the lines they were written against.
eco-source:
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_INPUTS) > $(ECO_DIR)/src.key.new
	@if [ -d $(ECO_SRC) ] && cmp -s $(ECO_DIR)/src.key.new $(ECO_DIR)/src.key; then \
	    rm $(ECO_DIR)/src.key.new; \
	    echo "eco-source: $(ECO_SRC) is current"; \
	else \
	    rm -rf $(ECO_SRC) $(ECO_SRC).new $(ECO_DIR)/src.key; \
	    mkdir -p $(ECO_SRC).new; \
	    cp -r rtl tb model $(ECO_SRC).new/; \
	    mkdir -p $(ECO_SRC).new/tests; \
	    cp -r tests/reset $(ECO_SRC).new/tests/; \
	    find $(ECO_SRC).new -name '__pycache__' -prune -exec rm -rf {} +; \
	    for patch_file in $(ECO_PATCHES); do \
	        echo "eco-source: applying $$patch_file"; \
	        patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	            -d $(ECO_SRC).new < $$patch_file || { echo "eco-source: $$patch_file does not apply"; exit 1; }; \
	    done; \
	    mv $(ECO_SRC).new $(ECO_SRC); \
	    mv $(ECO_DIR)/src.key.new $(ECO_DIR)/src.key; \
	    echo "eco-source: $(ECO_SRC) rebuilt"; \
	fi

# Bench, coverage and mutants on the patched copy
eco-bench: eco-source
	signoff run $(ECO_SIGNOFF) -j 4 --only design,bench,coverage,mutants --out build/signoff-eco-bench

# Synthesis of the patched RTL
# Sign-off compares the ECO's layout with this netlist, which no layout is built from.
ECO_FILE_LIST = $(ECO_DIR)/files.f

.PHONY: eco-synth eco-final eco-signoff-run eco-own-checks eco-views

eco-synth: eco-source
	@sed -e 's|//.*||' -e '/^\s*$$/d' -e 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/ldl_files.f > $(ECO_FILE_LIST).new
	@sha256sum $$(cat $(ECO_FILE_LIST).new) tools/synth.tcl tools/tools.mk $(SDC) > $(ECO_DIR)/synth.key.new
	@if [ -f $(ECO_DIR)/synth.v ] && cmp -s $(ECO_DIR)/synth.key.new $(ECO_DIR)/synth.key; then \
	    rm $(ECO_DIR)/synth.key.new $(ECO_FILE_LIST).new; \
	else \
	    mv $(ECO_FILE_LIST).new $(ECO_FILE_LIST); \
	    echo "eco-synth: $(ECO_FILE_LIST) into $(ECO_DIR)"; \
	    $(SYNTHESIZE) $(ECO_DIR) $(ECO_FILE_LIST) > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }; \
	    mv $(ECO_DIR)/synth.key.new $(ECO_DIR)/synth.key; \
	fi
	@grep -h "^synth:" $(ECO_DIR)/synth.log

# Metal-only stage on the base's routed layout
ECO_EDITS = eco/ldl_1.5.1.eco
ECO_FLOW = $(ECO_DIR)/flow
ECO_FINAL = $(ECO_FLOW)/1_metal

$(ECO_FINAL).key: $(FINAL).odb $(ECO_EDITS) flow/eco_metal.tcl flow/open.tcl flow/checks.tcl flow/settings.tcl $(SDC) tools/tools.mk FORCE
	$(content_key)

$(ECO_FINAL).odb: $(ECO_FINAL).key
	@echo "stage: eco metal"
	@ECO_FILE=$(ECO_EDITS) STAGE_IN=$(FINAL).odb STAGE_OUT=$(ECO_FINAL) timeout $(STAGE_TIMEOUT) $(PLACE_ROUTE) flow/eco_metal.tcl \
	    > $(ECO_FINAL).log 2>&1 || { tail -20 $(ECO_FINAL).log; exit 1; }
	@grep -h "^eco metal: .* used" $(ECO_FINAL).log

$(ECO_DIR)/final.def: $(ECO_FINAL).odb
	cp $(ECO_FINAL).def $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	@klayout -zz -r flow/gds.py -rd layout_def=$< -rd out=$@ > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log

$(ECO_FINAL).v: $(ECO_FINAL).odb flow/netlist.tcl
	@STAGE_IN=$< STAGE_OUT=$(ECO_FINAL) $(PLACE_ROUTE) flow/netlist.tcl > $(ECO_FINAL).netlist.log 2>&1 \
	    || { tail -20 $(ECO_FINAL).netlist.log; exit 1; }

eco-final: eco-synth $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_FINAL).v

# Hand-off views of the ECO's layout, built beside the base's
# The abstract is the base's, and views/ldl.lef serves both. The timing models and hand-off
# constraints go to views/eco/, since the revision bits' new constants change the arcs through
# the ID's read logic.
ECO_VIEWS = $(ECO_DIR)/views
ECO_VIEW_FILES = ldl_ss.lib ldl_ff.lib ldl_func.sdc ldl_shift.sdc
eco-views: eco-final
	@$(MAKE) --no-print-directory VIEWS_DIR=$(ECO_VIEWS) VIEWS_DB=$(ECO_FINAL) VIEWS_GDS=$(ECO_DIR)/final.gds \
	    $(ECO_VIEWS)/ldl.lef $(ECO_VIEWS)/ldl.v $(ECO_VIEW_FILES:%=$(ECO_VIEWS)/%)
	@mkdir -p views/eco
	@for file in $(ECO_VIEW_FILES); do cmp -s $(ECO_VIEWS)/$$file views/eco/$$file || cp $(ECO_VIEWS)/$$file views/eco/$$file; done
	@echo "eco-views: $(ECO_VIEWS) from $(ECO_FINAL).odb, timing views copied to views/eco/"

eco-signoff-run:
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Own checks of the ECO's layout, each run whatever the others give
# A pending row without a colon names an own check.
ECO_OWN_CHECKS = eco_equiv_final eco_spares eco_vt_mix eco_floorplan eco_scan_shift eco_reset_rtl eco_reset_netlist \
    eco_clock_tree eco_views eco_port_wires eco_clock_gating
check_eco_equiv_final = $(EQUIVALENCE) $(ECO_DIR)/equiv-final $(ECO_FINAL).v $(ECO_FILE_LIST) $(ECO_DIR)/stages
check_eco_spares = python3 scripts/spare_map.py --def $(ECO_DIR)/final.def --used $(ECO_FINAL).spares.txt --revision 0x02 \
    --negative
check_eco_vt_mix = python3 scripts/vt_mix.py --def $(ECO_DIR)/final.def --hier $(SYNTH_DIR)/synth_hier.v --synth $(SYNTH_DIR)/synth.v
check_eco_floorplan = python3 scripts/check_floorplan.py --def $(ECO_DIR)/final.def --synth $(SYNTH_DIR)/synth.v
check_eco_scan_shift = tests/scan/run_scan.sh $(ECO_FINAL).v
check_eco_reset_rtl = RESET_BENCH=$(CURDIR)/$(ECO_SRC)/tests/reset/reset_tb.sv tests/reset/run_reset.sh rtl $(ECO_SRC)
check_eco_reset_netlist = RESET_BENCH=$(CURDIR)/$(ECO_SRC)/tests/reset/reset_tb.sv tests/reset/run_reset.sh netlist $(ECO_FINAL).v
check_eco_clock_tree = CLOCK_CORNER=TT CLOCK_PIN_LIMIT=60 CLOCK_SDC=$(SDC) CLOCK_DEF=$(ECO_DIR)/final.def CLOCK_SPEF=$(ECO_FINAL).spef \
    openroad -no_init -exit scripts/clock_tree_report.tcl
check_eco_views = python3 scripts/compare_views.py --netlist $(ECO_VIEWS)/ldl.v --sdc views/eco/ldl_func.sdc \
    --work $(ECO_VIEWS)/compare --corner SS --spef $(ECO_VIEWS)/ldl_ss.spef --model views/eco/ldl_ss.lib --plant \
    && python3 scripts/compare_views.py --netlist $(ECO_VIEWS)/ldl.v --sdc views/eco/ldl_func.sdc \
    --work $(ECO_VIEWS)/compare --corner FF --spef $(ECO_VIEWS)/ldl_ff.spef --model views/eco/ldl_ff.lib
check_eco_port_wires = python3 scripts/port_wires.py --def $(ECO_DIR)/final.def --spef build/signoff/ldl_eco/parasitics/SS.spef \
    --report $(ECO_VIEWS)/port_wires.txt
check_eco_clock_gating = python3 scripts/clock_gating_count.py --netlist $(ECO_FINAL).v --record $(SYNTH_DIR)/synth_registers.tsv \
    --out $(ECO_DIR)/own/clock_gating

eco-own-checks: eco-final
	@mkdir -p $(ECO_DIR)/own
	@missed=""; unlisted=""; \
	$(foreach check,$(ECO_OWN_CHECKS),\
	    echo "own: $(check)"; \
	    if $(check_$(check)) > $(ECO_DIR)/own/$(check).log 2>&1; then \
	        echo "own: $(check) PASS"; \
	    else \
	        tail -5 $(ECO_DIR)/own/$(check).log; echo "own: $(check) FAIL, log $(ECO_DIR)/own/$(check).log"; \
	        missed="$$missed $(check)"; \
	        grep -q "^$(check)\b" signoff/pending 2>/dev/null || unlisted="$$unlisted $(check)"; \
	    fi;) \
	echo "own: missed:$${missed:- none}; not in signoff/pending:$${unlisted:- none}"; \
	test -z "$$unlisted"

# The ECO's sign-off: its views, the whole run, then its own checks
eco-signoff: eco-final
	@status=0; $(MAKE) eco-views || status=1; $(MAKE) eco-signoff-run || status=1; $(MAKE) eco-own-checks || status=1; exit $$status
