# Team tool commands

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl with OUT_DIR FILE_LIST [NAME=VALUE ..]
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route: laypnr runs one stage script of flow/ and exits
PLACE_ROUTE = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence: WORK_DIR NETLIST FILE_LIST STAGES_DIR, proved by eqcheck against gatesyn's reference
EQUIVALENCE = THREADS=$(THREADS) tools/equiv.sh

# Timer settings that the hand-off views source after reading the layout
VIEWS_TIMER_HOOK = tools/views_timer.tcl
