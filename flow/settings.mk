# Flow settings for make

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SDC = constraints/ldl_func.sdc
export UNITS = $(SYNTH_DIR)/units.tsv

SYNTH_DIR = build/ldl
FLOW_DIR ?= build/flow
FILE_LIST = rtl/ldl_files.f
RTL_FILES = $(shell sed -e 's|//.*||' $(FILE_LIST))

# Stages in order: name, script
STAGES = 1_floorplan:floorplan 2_macros:macros 3_pins:pins 4_taps:taps 5_pdn:pdn \
         6_scan_swap:scan_swap 7_vt_plan:vt_plan 8_place:place 9_scan_stitch:scan_stitch 10_spares:spares 10_repair:repair \
         11_detail:detail 12_cts:cts 13_scan_order:scan_order 14_global_route:global_route \
         15_detail_route:detail_route 16_fill:finish 17_eco:eco 18_eco:eco 19_ports:ports 20_recover:recover 21_eco:eco 22_eco:eco 23_eco:eco
STITCHED = $(FLOW_DIR)/9_scan_stitch
FINAL = $(FLOW_DIR)/23_eco

# Longest run of one stage, in seconds, after which it counts as failed
STAGE_TIMEOUT = 7200

# Sign-off runs
SIGNOFF_CONFIG = signoff/ldl.toml
SIGNOFF_THREADS = 4
# Extra flags of the whole run, such as --record or --release
SIGNOFF_FLAGS ?=
