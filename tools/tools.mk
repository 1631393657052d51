# Tool commands for the Makefile

# Synthesis: gatesyn runs tools/synth.tcl
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Layout: laypnr runs each stage of flow/ as OpenROAD Tcl
LAYOUT = laypnr -threads $(THREADS) -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# synthesize REV: BUILD/REV/synth.v from the file list and the constraints
synthesize = $(SYNTHESIZE) rev=$(1) files=$(call file_list,$(1)) sdc=$(SDC) out=$(BUILD)/$(1) threads=$(THREADS) $(if $(G),groups=$(G)) $(if $(LEAK_PRICE),leak_price=$(LEAK_PRICE))

# Hooks that the stages source: laypnr's own hold repair
LAYOUT_HOOKS = tools/layout_hooks.tcl

# lay_out REV STAGE: one stage script of flow/ on BUILD/REV
lay_out = REV=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=$(SDC) OUTLINE=$(OUTLINE) FLOW_DIR=flow THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/$(2).tcl

# write_view REV KIND MODE CORNER: one hand-off view of the last stage, in a session of its own
VIEW_THREADS ?= 2
write_view = REV=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC) FLOW_DIR=flow THREADS=$(VIEW_THREADS) FINAL=$(FINAL) VIEW_DIR=$(BUILD)/$(1)/views VIEW_KIND=$(2) VIEW_MODE=$(3) VIEW_CORNER=$(4) laypnr -threads $(VIEW_THREADS) -exit flow/views.tcl

# check_clock_tree REV: skew and insertion delay behind the tree, timed by laypnr
check_clock_tree = CHECK_DEF=$(BUILD)/$(1)/6_cts.def SDC_FILE=$(SDC) BUILD_DIR=$(BUILD)/$(1) $(LAYOUT) scripts/check_clock_tree.tcl

# GDS merge: KLayout streams the final DEF with the cells' layouts
GDS_MERGE = klayout -zz -r flow/merge_gds.py
GDS_MERGE_VERSION := $(shell klayout -v 2>/dev/null)
merge_gds = $(GDS_MERGE) -rd def=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.gds -rd platform=$(PLATFORM) -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)'

include tools/sim.mk
include tools/equiv.mk

# check_monitor_access ABSTRACT DIR: the chip's route to the monitor through an abstract, by laypnr
check_monitor_access = ABSTRACT=$(1) CHECK_DIR=$(2) $(LAYOUT) scripts/check_monitor_access.tcl

# check_views_block REV CORNER: the routed block's own port timing at one corner, by laypnr
check_views_block = CORNER=$(2) BLOCK_DB=$(BUILD)/$(1)/$(FINAL).odb BLOCK_SPEF=$(BUILD)/$(1)/$(FINAL).spef SDC_FILE=$(SDC) CHECK_DIR=$(BUILD)/$(1)/views_check $(LAYOUT) scripts/check_views_block.tcl

# check_views REV CORNER MODEL_CORNER: the abstract and one timing model in an empty top, by laypnr
check_views = VIEW_DIR=$(BUILD)/$(1)/views CORNER=$(2) MODEL_CORNER=$(3) CHECK_DIR=$(BUILD)/$(1)/views_check $(LAYOUT) scripts/check_views.tcl

# check_sram_margin REV CORNER: slack of the SRAMs' own paths in the routed block, by laypnr
check_sram_margin = REV=$(1) CORNER=$(2) BLOCK_DB=$(BUILD)/$(1)/$(FINAL).odb BLOCK_SPEF=$(BUILD)/$(1)/$(FINAL).spef SDC_FILE=$(SDC) BUILD_DIR=$(BUILD)/$(1) $(LAYOUT) scripts/sram_margin.tcl
