# Jiaxing-SCH build

REV ?= base
BUILD ?= build
THREADS ?= 7
RTL_LIST ?=
SDC = constraints/jiaxing_sch.sdc
OUTLINE ?= flow/die.tcl
G ?=
LEAK_PRICE ?=

include tools/tools.mk

SHELL = /bin/bash
.SECONDEXPANSION:
.PHONY: synth outline floorplan power scan global_place place cts groute route finish eco FORCE
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

synth: $(BUILD)/$(REV)/synth.v
outline: $(BUILD)/final/outline.tcl
floorplan: $(BUILD)/$(REV)/1_floorplan.odb
power: $(BUILD)/$(REV)/2_power.odb
scan: $(BUILD)/$(REV)/3_scan.odb
global_place: $(BUILD)/$(REV)/4_global_place.odb
place: $(BUILD)/$(REV)/5_place.odb
cts: $(BUILD)/$(REV)/6_cts.odb $(BUILD)/$(REV)/reports/6_cts_clock_tree.txt
groute: $(BUILD)/$(REV)/7_global_route.odb
route: $(BUILD)/$(REV)/8_route.odb
finish: $(BUILD)/$(REV)/final.gds

file_list = $(or $(RTL_LIST),$(BUILD)/$(1)/files.f)
LAYOUT_COMMON = flow/config.tcl $(SDC) $(LAYOUT_HOOKS)

# Write a step's content sum, and touch it only when the sum changes.
# A step then runs again when its inputs or settings change, not when they are merely newer.
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step, keep its log and show the end of it on failure
define run_logged
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed: see $(2)"; exit 1; }
endef

# Source list of a revision, from its design description
$(BUILD)/%/files.f: designs/%.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis, redone when a listed source changes too
$(BUILD)/%/sums/synth: $$(call file_list,$$*) $(SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTHESIS_VERSION) rev=$* G=$(G) leak=$(LEAK_PRICE)'; sha256sum $(filter-out FORCE,$^) $$(sed -e 's/#.*//' $<); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/synth.v: $(BUILD)/%/sums/synth
	@echo "synthesis: $*"
	$(call run_logged,$(call synthesize,$*),$(BUILD)/$*/logs/synth.log)
	@tail -1 $(BUILD)/$*/reports/cells_by_unit.txt

# Outline from the final revision
$(BUILD)/final/sums/outline: $(BUILD)/final/synth.v flow/outline.tcl flow/config.tcl FORCE
	$(call content_sum,$(LAYOUT_VERSION))

$(BUILD)/final/outline.tcl: $(BUILD)/final/sums/outline
	@echo "layout: outline"
	$(call run_logged,$(call lay_out,final,outline),$(BUILD)/final/logs/outline.log)
	@cat $@

# Layout stages, each from the one before
define stage_rules
$(BUILD)/%/sums/$(1): $(2) flow/$(1).tcl $$(LAYOUT_COMMON) FORCE
	$$(call content_sum,$$(LAYOUT_VERSION) rev=$$*)

$(BUILD)/%/$(1).odb: $(BUILD)/%/sums/$(1)
	@echo "layout: $(1) $$*"
	$$(call run_logged,$$(call lay_out,$$*,$(1)),$(BUILD)/$$*/logs/$(1).log)
	@grep '^flow:' $(BUILD)/$$*/logs/$(1).log
endef

$(eval $(call stage_rules,1_floorplan,$(BUILD)/%/synth.v $(OUTLINE)))
$(eval $(call stage_rules,2_power,$(BUILD)/%/1_floorplan.odb))
$(eval $(call stage_rules,3_scan,$(BUILD)/%/2_power.odb))
$(eval $(call stage_rules,4_global_place,$(BUILD)/%/3_scan.odb flow/spares.tcl))
$(eval $(call stage_rules,5_place,$(BUILD)/%/4_global_place.odb))

# Clock tree, routing and fill, each stage timed at the slow and fast corners
$(eval $(call stage_rules,6_cts,$(BUILD)/%/5_place.odb flow/report.tcl))
$(eval $(call stage_rules,7_global_route,$(BUILD)/%/6_cts.odb flow/report.tcl))
$(eval $(call stage_rules,8_route,$(BUILD)/%/7_global_route.odb flow/report.tcl))
$(eval $(call stage_rules,9_finish,$(BUILD)/%/8_route.odb flow/report.tcl))

# Clock skew and insertion delay behind the tree
$(BUILD)/%/reports/6_cts_clock_tree.txt: $(BUILD)/%/6_cts.odb scripts/check_clock_tree.tcl
	@echo "check: clock tree $*"
	$(call run_logged,$(call check_clock_tree,$*),$(BUILD)/$*/logs/6_cts_clock_tree.log)
	@grep -E '^(PASS|FAIL)|^clock-tree: .*(registers|port|macro)' $(BUILD)/$*/logs/6_cts_clock_tree.log | tee $@

# Timing repair on the routed layout, on its own extraction, or on sign-off's parasitics where
# ECO_SPEF_DIR names the folder that holds them. It is the last stage of every layout.
ECO_SPEF_DIR ?=
export ECO_SPEF_DIR
$(eval $(call stage_rules,10_eco,$(BUILD)/%/9_finish.odb flow/report.tcl $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))))
eco:
	@$(MAKE) --no-print-directory finish FINAL=10_eco

# Final views and GDS, from the last stage
FINAL ?= 10_eco
PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The SRAM has no layout of its own: the GDS keeps it as an empty cell.
GDS_ALLOW_EMPTY = fakeregfile_.*

$(BUILD)/%/sums/final: $(BUILD)/%/$(FINAL).odb flow/merge_gds.py FORCE
	$(call content_sum,$(GDS_MERGE_VERSION) final=$(FINAL))

$(BUILD)/%/final.gds: $(BUILD)/%/sums/final
	@echo "layout: final views of $* from $(FINAL)"
	@cp $(BUILD)/$*/$(FINAL).def $(BUILD)/$*/final.def
	@cp $(BUILD)/$*/$(FINAL).v $(BUILD)/$*/final.v
	$(call run_logged,$(call merge_gds,$*),$(BUILD)/$*/logs/final_gds.log)
	@tail -1 $(BUILD)/$*/logs/final_gds.log

# Hand-off views: a timing model for each mode and corner, constraints by mode, the abstract,
# and copies of the netlist, parasitics and GDS
.PHONY: views
VIEW_MODES = func shift
VIEW_CORNERS = slow typical fast
VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),jiaxing_sch_$(mode)_$(corner).lib) jiaxing_sch_$(mode).sdc) \
  jiaxing_sch.lef jiaxing_sch.v jiaxing_sch.spef jiaxing_sch.gds
views: $(addprefix $(BUILD)/$(REV)/views/,$(VIEWS))

define model_rule
$(BUILD)/%/views/jiaxing_sch_$(1)_$(2).lib: $(BUILD)/%/final.gds flow/views.tcl $$(LAYOUT_COMMON)
	@echo "views: $(1) timing model of $$* at the $(2) corner"
	$$(call run_logged,$$(call write_view,$$*,lib,$(1),$(2)),$(BUILD)/$$*/logs/views_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

$(BUILD)/%/views/jiaxing_sch_func.sdc $(BUILD)/%/views/jiaxing_sch.lef &: $(BUILD)/%/final.gds flow/views.tcl $(LAYOUT_COMMON)
	@echo "views: func constraints and abstract of $*"
	$(call run_logged,$(call write_view,$*,sdc,func,slow),$(BUILD)/$*/logs/views_func_sdc.log)

$(BUILD)/%/views/jiaxing_sch_shift.sdc: $(BUILD)/%/final.gds flow/views.tcl $(LAYOUT_COMMON)
	@echo "views: shift constraints of $*"
	$(call run_logged,$(call write_view,$*,sdc,shift,slow),$(BUILD)/$*/logs/views_shift_sdc.log)

$(BUILD)/%/views/jiaxing_sch.v: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $(BUILD)/$*/final.v $@

$(BUILD)/%/views/jiaxing_sch.spef: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $(BUILD)/$*/$(FINAL).spef $@

$(BUILD)/%/views/jiaxing_sch.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Simulation checks: scan shift on the stitched netlist, unknown outputs after reset on the RTL
.PHONY: scan-shift scan-shift-broken reset-x reset-x-broken
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/$(REV)/final.v) $(BUILD)/scan/$(REV)/5_place.v)
# Placement stitches the chains (scan_chains.txt), and the clock tree stage orders them again
# along the tree (scan_chains_cts.txt), the order that the routed netlist keeps.
SCAN_RECORD ?= $(if $(findstring /scan/,$(SCAN_NETLIST)),$(BUILD)/$(REV)/reports/scan_chains.txt,$(BUILD)/$(REV)/reports/scan_chains_cts.txt)

scan-shift: $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_RECORD),$(BUILD)/scan/$(REV))

reset-x: $(call file_list,$(REV))
	$(call reset_x,$(REV),$(call file_list,$(REV)),$(BUILD)/reset_x/$(REV))

$(BUILD)/scan/%/5_place.v: $(BUILD)/%/5_place.odb
	@echo "netlist: $@"
	$(call run_logged,$(call write_netlist,$<,$@),$(BUILD)/scan/$*/logs/write_netlist.log)

# Run a check on a bad input, and pass only when it fails with the expected message
define expect_failure
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 0 ]; then echo "check: passed a bad input"; exit 1; fi; \
	grep -q '$(3)' $(2) || { echo "check: failed, but not with '$(3)'"; exit 1; }; \
	echo "check: failed on the bad input as expected"
endef

scan-shift-broken: $(SCAN_NETLIST)
	python3 tests/cases/break_scan_chains.py $(SCAN_NETLIST) $(SCAN_RECORD) $(BUILD)/scan/$(REV)/broken/netlist.v
	$(call expect_failure,$(call scan_shift,$(BUILD)/scan/$(REV)/broken/netlist.v,$(SCAN_RECORD),$(BUILD)/scan/$(REV)/broken),$(BUILD)/scan/$(REV)/broken/check.log,scan_shift: FAIL: 2 of 16 chains)

reset-x-broken: $(call file_list,$(REV))
	python3 tests/cases/remove_match_reset.py $(call file_list,$(REV)) $(BUILD)/reset_x/$(REV)/broken
	$(call expect_failure,$(call reset_x,$(REV),$(BUILD)/reset_x/$(REV)/broken/files.f,$(BUILD)/reset_x/$(REV)/broken),$(BUILD)/reset_x/$(REV)/broken/check.log,reset_x: FAIL: gnt_output has)

# The chip's route to the monitor through the abstract, and through one with the keep-out closed
.PHONY: monitor-access monitor-access-broken views-check views-check-broken
MONITOR_ACCESS_DIR = $(BUILD)/$(REV)/monitor_access
monitor-access: $(BUILD)/$(REV)/views/jiaxing_sch.lef scripts/check_monitor_access.tcl
	$(call run_logged,$(call check_monitor_access,$<,$(MONITOR_ACCESS_DIR)/good),$(MONITOR_ACCESS_DIR)/good.log)
	@tail -1 $(MONITOR_ACCESS_DIR)/good.log | grep -x 'monitor access: PASS'

monitor-access-broken: $(BUILD)/$(REV)/views/jiaxing_sch.lef scripts/check_monitor_access.tcl
	@mkdir -p $(MONITOR_ACCESS_DIR)/broken
	python3 tests/cases/close_keepout.py $< $(MONITOR_ACCESS_DIR)/broken/jiaxing_sch.lef
	$(call expect_failure,$(call check_monitor_access,$(MONITOR_ACCESS_DIR)/broken/jiaxing_sch.lef,$(MONITOR_ACCESS_DIR)/broken),$(MONITOR_ACCESS_DIR)/broken.log,FAIL placement: )

# The abstract's pins, and each corner's func model timed in an empty top against the
# block's own timing at that corner; the slow block against the typical model must fail
VIEWS_CHECK_DIR = $(BUILD)/$(REV)/views_check
define view_check_rule
$(BUILD)/%/views_check/block_func_$(1).tsv: $(BUILD)/%/final.gds scripts/check_views_block.tcl $$(LAYOUT_COMMON)
	@echo "views check: block timing of $$* at the $(1) corner"
	$$(call run_logged,$$(call check_views_block,$$*,$(1)),$(BUILD)/$$*/logs/views_check_block_$(1).log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check_rule,$(corner))))

views-check: $(addprefix $(BUILD)/$(REV)/views/,$(VIEWS)) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/block_func_$(corner).tsv)
	@for corner in $(VIEW_CORNERS); do $(call check_views,$(REV),$$corner,$$corner) > $(VIEWS_CHECK_DIR)/top_$$corner.log 2>&1; status=$$?; tail -1 $(VIEWS_CHECK_DIR)/top_$$corner.log; [ $$status -eq 0 ] || exit 1; done

views-check-broken: $(BUILD)/$(REV)/views/jiaxing_sch_func_typical.lib $(VIEWS_CHECK_DIR)/block_func_slow.tsv
	$(call expect_failure,$(call check_views,$(REV),slow,typical),$(VIEWS_CHECK_DIR)/broken.log,arcs differ by more than)

# SRAM timing margin of the routed block, one report per corner
.PHONY: sram-margin
SRAM_CORNERS ?= slow typical
sram-margin: $(foreach corner,$(SRAM_CORNERS),$(BUILD)/$(REV)/reports/sram_margin_$(corner).txt)

define sram_margin_rule
$(BUILD)/%/reports/sram_margin_$(1).txt: $(BUILD)/%/final.gds scripts/sram_margin.tcl $$(LAYOUT_COMMON)
	@echo "check: SRAM margin of $$* at the $(1) corner"
	$$(call run_logged,$$(call check_sram_margin,$$*,$(1)),$(BUILD)/$$*/logs/sram_margin_$(1).log)
	@tail -1 $(BUILD)/$$*/logs/sram_margin_$(1).log
endef
$(foreach corner,$(SRAM_CORNERS),$(eval $(call sram_margin_rule,$(corner))))

# Equivalence of the final netlist with the RTL, with scan_en held low and the scan outputs left out
.PHONY: equiv equiv-broken
EQUIV_NETLIST ?= $(BUILD)/$(REV)/final.v

# Synthesis again for the proof's stages, on the same inputs as the netlist's
$(BUILD)/eq/%/sums/stages: $$(call file_list,$$*) $(SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTHESIS_VERSION) rev=$* G=$(G) leak=$(LEAK_PRICE)'; sha256sum $(filter-out FORCE,$^) $$(sed -e 's/#.*//' $<); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call equiv_stages,%): $(BUILD)/eq/%/sums/stages
	@echo "synthesis: $* with its stages"
	@rm -rf $(dir $(call equiv_stages,$*))
	$(call run_logged,$(call synthesize_stages,$*),$(BUILD)/eq/$*/logs/synth.log)
	@cmp -s $(BUILD)/eq/$*/synth/synth.v $(BUILD)/$*/synth.v || echo "synthesis: note: the netlist differs from $(BUILD)/$*/synth.v"

equiv: $(EQUIV_NETLIST) $(call equiv_stages,$(REV))
	$(call equivalence,$(REV),$(EQUIV_NETLIST),final)

# The same proof on a copy of the netlist with one gate miswired, which must end as not equivalent
equiv-broken: $(EQUIV_NETLIST) $(call equiv_stages,$(REV))
	python3 tests/cases/swap_gate_inputs.py $(EQUIV_NETLIST) $(BUILD)/eq/$(REV)/broken.v
	$(call expect_failure,$(call equivalence,$(REV),$(BUILD)/eq/$(REV)/broken.v,broken),$(BUILD)/eq/$(REV)/broken.log,equiv: FAIL: not equivalent (exit 1))

# Release 1.0's layout of a revision, rebuilt from its commit in a folder of its own, against
# this one: the same die, pins, blockages (the keep-out and its access patch) and SRAM places
.PHONY: compare-1.0
RELEASE_1_0 = 3eb5251
RELEASE_1_0_DIR = $(BUILD)/release-1.0
$(RELEASE_1_0_DIR)/src/Makefile:
	@mkdir -p $(@D)
	git archive $(RELEASE_1_0) | tar -x -C $(@D)

$(RELEASE_1_0_DIR)/build/%/final.def: $(RELEASE_1_0_DIR)/src/Makefile
	$(call run_logged,$(MAKE) -C $(RELEASE_1_0_DIR)/src finish REV=$* BUILD=$(abspath $(RELEASE_1_0_DIR))/build THREADS=$(THREADS),$(RELEASE_1_0_DIR)/logs/$*.log)

compare-1.0: $(RELEASE_1_0_DIR)/build/$(REV)/final.def $(BUILD)/$(REV)/final.gds
	python3 scripts/compare_revisions.py --names 1.0 1.1 $(RELEASE_1_0_DIR)/build/$(REV)/final.def $(BUILD)/$(REV)/final.def

# Release 1.1's layout of a revision, rebuilt from its commit in the same way, against this one
.PHONY: compare-1.1
RELEASE_1_1 = 6107950
RELEASE_1_1_DIR = $(BUILD)/release-1.1
$(RELEASE_1_1_DIR)/src/Makefile:
	@mkdir -p $(@D)
	git archive $(RELEASE_1_1) | tar -x -C $(@D)

$(RELEASE_1_1_DIR)/build/%/final.def: $(RELEASE_1_1_DIR)/src/Makefile
	$(call run_logged,$(MAKE) -C $(RELEASE_1_1_DIR)/src finish REV=$* BUILD=$(abspath $(RELEASE_1_1_DIR))/build THREADS=$(THREADS),$(RELEASE_1_1_DIR)/logs/$*.log)

compare-1.1: $(RELEASE_1_1_DIR)/build/$(REV)/final.def $(BUILD)/$(REV)/final.gds
	python3 scripts/compare_revisions.py --names 1.1 1.3 $(RELEASE_1_1_DIR)/build/$(REV)/final.def $(BUILD)/$(REV)/final.def

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Both revisions from the RTL to GDS and views, the project's checks and the whole sign-off, outside CI.
# RELEASE=1 applies the release bars to the whole runs.
.PHONY: signoff
RELEASE ?= 0
signoff:
	RELEASE=$(RELEASE) bash scripts/signoff.sh

# Layout pictures for doc/images, drawn at 0.1 um a pixel and reduced to 480 pixels wide
.PHONY: picture
PICTURE_STAGE ?= 5_place
picture: $(BUILD)/$(REV)/$(PICTURE_STAGE).def
	@mkdir -p $(BUILD)/pictures doc/images
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(BUILD)/pictures/$(REV)_$(PICTURE_STAGE).png openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/$(REV)_$(PICTURE_STAGE).log 2>&1
	convert $(BUILD)/pictures/$(REV)_$(PICTURE_STAGE).png -resize 480x -colors 64 doc/images/$(REV)_$(PICTURE_STAGE).png

# Floorplan picture for doc/images: SRAMs, keep-out and access patch, signal pins and cell density
.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/$(REV)/5_place.def
	@mkdir -p doc/images
	python3 scripts/floorplan_picture.py $< doc/images/$(REV)_floorplan.png

# Picture of the spare cell clusters over the routed layout, each with its 20 um reach
.PHONY: spares-picture
spares-picture: $(BUILD)/$(REV)/final.gds
	@mkdir -p doc/images
	python3 scripts/floorplan_picture.py $(BUILD)/$(REV)/final.def doc/images/$(REV)_spares.png --spares --width 480

# Floorplan DEF, for the check of the starting utilization
$(BUILD)/%/1_floorplan.def: $(BUILD)/%/1_floorplan.odb flow/floorplan_def.tcl
	$(call run_logged,$(call lay_out,$*,floorplan_def),$(BUILD)/$*/logs/floorplan_def.log)
