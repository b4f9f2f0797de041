export DESIGN_NAME = galium_vdsp8
export DESIGN_NICKNAME = galium_vdsp8
export PLATFORM = ihp-sg13g2

export GALIUM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export GALIUM_FLOW = $(GALIUM_ROOT)/flow

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(GALIUM_ROOT)/rtl/*.sv))
export SDC_FILE = $(GALIUM_ROOT)/constraints/galium_vdsp8_func.sdc
export GALIUM_SDC = $(SDC_FILE)
# The functional constraints leave scan_en and test_mode free in the flow.
export GALIUM_SCAN_FREE = 1

# MACROS
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# SYNTHESIS
# Modules keep their hierarchy, so registers keep their module paths and the
# copies of a register made for fanout are not merged. ABC_AREA stays 0: the
# flow's area script maps with a delay bias (map -B 0.9) that builds the
# register file's AND-OR read selection from NAND2 trees, about twice the
# cells of this script.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(GALIUM_FLOW)/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 0
# Constants cross module ports, so the logic and flops that they make dead
# (port logic of unused bank requesters, for one) go: 2,500 cells.
export SYNTH_OPT_HIER = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(GALIUM_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(GALIUM_FLOW)/floorplan.tcl
export GALIUM_PINS = $(GALIUM_FLOW)/pins.tsv
# floorplan.tcl shares the tie cells itself, eight pins to a tie.
export SKIP_REPAIR_TIE_FANOUT = 1
export MAKE_TRACKS = $(GALIUM_FLOW)/tracks.tcl
export LAYER_PARASITICS_FILE = $(GALIUM_FLOW)/layer_rc.tcl
export FASTROUTE_TCL = $(GALIUM_FLOW)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN AND POWER GRID
export PRE_PDN_TCL = $(GALIUM_FLOW)/scan_replace.tcl
export PDN_TCL = $(GALIUM_FLOW)/pdn.tcl

# PLACEMENT
# At 0.60 the bank arbiters, scheduler and register-port logic spread over the
# corridors and their one-cycle grant paths missed by 0.5 ns. 0.70 packs them.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(GALIUM_FLOW)/global_place_post.tcl
export PRE_RESIZE_TCL = $(GALIUM_FLOW)/ties_place.tcl
export POST_RESIZE_TCL = $(GALIUM_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(GALIUM_FLOW)/global_connect.tcl
# Repair aims at 80% of the slew and capacitance limits, so that the routed
# wires still meet them, the SRAM pins' 0.60 ns and 64 fF among them.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so leaves take eight
# sinks. Repeaters every 200 um rather than 100 take the insertion delay from
# 2.7 to 2.2 ns, which the 5% derates act on.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
  -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GALIUM_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(GALIUM_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(GALIUM_FLOW)/global_route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
