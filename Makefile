# ----------------------------------------------------------------
# Makefile
# Synthesis and layout of every level, stage by stage
# ----------------------------------------------------------------

include tools/tools.mk

THREADS    ?= 6
BUILD      := build
PARTITIONS := nlc_lane nlc_window
LEVELS     := $(PARTITIONS) nlc_slice

.PHONY: help flow FORCE $(foreach level,$(LEVELS),synth-$(level))
.SECONDARY:
.DELETE_ON_ERROR:

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | macros-LEVEL | pins-LEVEL | taps-LEVEL"
	@echo "     pdn-LEVEL | place-LEVEL | cts-LEVEL | route-LEVEL | closure-LEVEL | final-LEVEL"
	@echo "     gds-LEVEL | abstract-LEVEL | picture-LEVEL | picture-slice-full | early-LEVEL"
	@echo "     flow | layout"
	@echo "LEVEL is one of $(LEVELS); THREADS=$(THREADS)"

flow: $(foreach level,$(LEVELS),picture-$(level))

# Every level to GDS, with the partitions' views
layout: $(foreach level,$(LEVELS),gds-$(level)) $(foreach level,$(PARTITIONS),abstract-$(level))

# ================================================================
# Sources
# ================================================================

RTL_COMMON     := rtl/common/nlc_pkg.sv \
                  $(filter-out rtl/common/nlc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_nlc_lane   := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_nlc_window := $(RTL_COMMON) $(sort $(wildcard rtl/window/*.sv))
RTL_nlc_slice  := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv rtl/window/*.sv rtl/top/*.sv))

# The slice is built round its hardened partitions.
BLACKBOXES_nlc_slice := nlc_lane nlc_window

FLOW_COMMON := flow/stage.tcl flow/platform.tcl flow/tracks.tcl flow/partition.tcl $(LAYOUT_HOOKS)

# The slice places hardened partitions, not SRAMs, and has a grid of
# its own up to M9.
SCRIPT_nlc_slice_macros := flow/slice_macros.tcl
SCRIPT_nlc_slice_pins   := flow/slice_pins.tcl
SCRIPT_nlc_slice_pdn    := flow/slice_pdn.tcl

# script STAGE, LEVEL
script = $(or $(SCRIPT_$(2)_$(1)),flow/$(1).tcl)

# Scripts that a stage sources beside its own
SOURCES_cts := flow/scan_order.tcl

# The clock tree and routing stages repair setup at SS and hold at SS
# and FF in one session.
CORNERS_cts   := SS FF
CORNERS_route := SS FF
CORNERS_final := SS FF

# ================================================================
# Content stamps
# ================================================================

# Each stage has a stamp that holds the hashes of its inputs. The
# stamp is rewritten only when a hash changes, so a stage reruns on a
# change of content, never of a date alone.
#
# stamp INPUTS
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ================================================================
# Synthesis
# ================================================================

$(BUILD)/%/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_$*) constraints/$*.sdc tools/synth.tcl tools/tools.mk)

# The netlist carries the level's name, and feeds the floorplan.
define synth_rules
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1).sdc,$(BLACKBOXES_$(1)),$(RTL_$(1)),$(BUILD)/$(1)/synth/synth.log)
	@cat $(BUILD)/$(1)/synth/summary.txt

$(BUILD)/$(1)/2_1_floorplan.sha256: $(BUILD)/$(1)/synth/$(1).v

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ================================================================
# Layout stages
# ================================================================

# layout_stage NAME, DATABASE, INPUT
define layout_stage
$(BUILD)/%/$(2).sha256: $(3) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(call script,$(1),$$*) $(SOURCES_$(1)) $(FLOW_COMMON) flow/$$*.tcl constraints/$$*.sdc tools/tools.mk)

$(BUILD)/%/$(2).odb: $(BUILD)/%/$(2).sha256
	$(if $(CORNERS_$(1)),CORNERS="$(CORNERS_$(1))") $$(call layout,$$*,$$(call script,$(1),$$*),$(BUILD)/$$*/$(1).log)

$(1)-%: $(BUILD)/%/$(2).odb
	@true
endef

$(eval $(call layout_stage,floorplan,2_1_floorplan,))
$(eval $(call layout_stage,macros,2_2_macros,$(BUILD)/%/2_1_floorplan.odb))
$(eval $(call layout_stage,pins,2_3_pins,$(BUILD)/%/2_2_macros.odb))
$(eval $(call layout_stage,taps,2_4_taps,$(BUILD)/%/2_3_pins.odb))
$(eval $(call layout_stage,pdn,2_5_pdn,$(BUILD)/%/2_4_taps.odb))
$(eval $(call layout_stage,place,3_place,$(BUILD)/%/2_5_pdn.odb))
$(eval $(call layout_stage,cts,4_cts,$(BUILD)/%/3_place.odb))
$(eval $(call layout_stage,route,5_route,$(BUILD)/%/4_cts.odb))

# Closure on the routed database: timing as the sign-off sees it, each
# corner in a session of its own, then targeted edits with no placed
# cell moved and routing of the touched nets alone, then the same
# timing again, which fails on any negative slack. With nothing to
# mend, the routed database passes through. closure/ and the logs
# hold what was found and done.
CLOSURE_FLOW := flow/closure_timing.tcl flow/closure_edit.tcl

# closure_timing LEVEL, PHASE, DATABASE, CORNER
closure_timing = CORNER=$(4) CLOSURE_PHASE=$(2) CLOSURE_IN=$(3) \
  $(call layout,$(1),flow/closure_timing.tcl,$(BUILD)/$(1)/closure_$(2)_$(4).log)

$(BUILD)/%/5_1_closure.sha256: $(BUILD)/%/5_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(CLOSURE_FLOW) $(FLOW_COMMON) flow/$*.tcl constraints/$*.sdc tools/tools.mk)

$(BUILD)/%/5_1_closure.odb: $(BUILD)/%/5_1_closure.sha256
	rm -rf $(BUILD)/$*/closure
	$(call closure_timing,$*,check,5_route,FF)
	$(call closure_timing,$*,check,5_route,SS)
	$(call layout,$*,flow/closure_edit.tcl,$(BUILD)/$*/closure.log)
	$(call closure_timing,$*,after,5_1_closure,FF)
	$(call closure_timing,$*,after,5_1_closure,SS)
	@cat $(BUILD)/$*/closure/edits_summary.txt $(BUILD)/$*/closure/after_ff.txt $(BUILD)/$*/closure/after_ss.txt

closure-%: $(BUILD)/%/5_1_closure.odb
	@true

$(eval $(call layout_stage,final,6_final,$(BUILD)/%/5_1_closure.odb))

# ================================================================
# GDS
# ================================================================

# The final DEF is merged with the cells' layouts, and the slice's
# with the partitions' own GDS, by KLayout with the platform's layer
# map. The SRAM has no layout and keeps its LEF pins.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

GDS_LEFS_nlc_slice    := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
GDS_LAYOUTS_nlc_slice := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).gds)

define gds_rules
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/6_final.odb flow/gds.py $(GDS_LAYOUTS_$(1))
	QT_QPA_PLATFORM=offscreen klayout -zz -rd defpath=$(BUILD)/$(1)/final/$(1).def -rd out=$$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(GDS_LEFS_$(1))" \
	  -rd layouts="$(GDS_LAYOUTS_$(1)) $(GDS_CELLS)" -r flow/gds.py > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }

gds-$(1): $(BUILD)/$(1)/final/$(1).gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# ================================================================
# Partition views
# ================================================================

# A partition's LEF and Liberty from its routed database. The views'
# own hashes are the stamp that the slice's stages read.
$(BUILD)/%/abstract.sha256: $(BUILD)/%/6_final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/abstract.tcl $(FLOW_COMMON) flow/$*.tcl constraints/$*.sdc tools/tools.mk)

# Each corner's Liberty is written in a session of its own, since a
# view written with several corners loaded takes the slow corner's
# clock-to-output times. The views' SDC leaves out the driving cells,
# which the timing model would count into every input's arcs.
$(BUILD)/%/views/views.done: $(BUILD)/%/abstract.sha256
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' constraints/$*.sdc > $(BUILD)/$*/views/$*.sdc
	$(foreach corner,SS TT FF,CORNER=$(corner) $(call layout,$*,flow/abstract.tcl,$(BUILD)/$*/abstract_$(corner).log) && ) true
	touch $@

$(BUILD)/%/views/views.sha256: $(BUILD)/%/views/views.done FORCE
	$(call stamp,$(BUILD)/$*/views/$*.lef $(foreach corner,ss tt ff,$(BUILD)/$*/views/$*_$(corner).lib))

abstract-%: $(BUILD)/%/views/views.sha256
	@true

PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/views.sha256)

$(BUILD)/nlc_slice/2_1_floorplan.sha256: $(PARTITION_VIEWS)

# ================================================================
# Picture
# ================================================================

# The slice's picture needs the partitions' outlines.
PICTURE_LEF_nlc_slice := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)

$(BUILD)/%/place.png: $(BUILD)/%/3_place.odb flow/picture.py
	PICTURE_LEF="$(PICTURE_LEF_$*)" QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd defpath=$(BUILD)/$*/3_place.def -rd out=$@ -r flow/picture.py

picture-%: $(BUILD)/%/place.png
	@true

# The routed level's picture, which doc/img/LEVEL_final.png copies
$(BUILD)/%/final.png: $(BUILD)/%/6_final.odb flow/picture.py
	PICTURE_LEF="$(PICTURE_LEF_$*)" QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd defpath=$(BUILD)/$*/final/$*.def -rd out=$@ -r flow/picture.py

picture-final-%: $(BUILD)/%/final.png
	@true

# The routed slice with each partition's own cells drawn in place
PICTURE_DEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).def)

$(BUILD)/nlc_slice/final_full.png: $(BUILD)/nlc_slice/final/nlc_slice.def $(PICTURE_DEFS) flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd defpath=$< -rd out=$@ -rd width=2000 \
	  -rd partitions="$(foreach level,$(PARTITIONS),$(level)=$(BUILD)/$(level)/final/$(level).def)" \
	  -r flow/picture.py

picture-slice-full: $(BUILD)/nlc_slice/final_full.png
	@true

# ================================================================
# Early sign-off
# ================================================================

# Constraints and taps of the placed level, or of the netlist where
# a level is not placed yet.
early-%: FORCE
	@if [ -f $(BUILD)/$*/3_place.def ]; then database=$(BUILD)/$*/3_place.def; \
	  else database=$(BUILD)/$*/synth/$*.v; fi; \
	  signoff run signoff/$*.toml --early $$database --out $(BUILD)/$*/early -j $(THREADS)

# ================================================================
# Own checks
# ================================================================

.PHONY: xcheck ci

# The project's own checks read the routed levels that are handed over.
CHECK_ROOT = $(BUILD)

# Four-state check that no control output is unknown after reset
xcheck:
	sh tools/xcheck.sh $(BUILD)/xcheck

# The landing checks, as continuous integration runs them
ci:
	THREADS=$(THREADS) sh scripts/ci.sh

# SLVT share of each routed level
.PHONY: cell-share
cell-share: layout
	status=0; for level in $(LEVELS); do \
	  python3 scripts/cell_share.py $$level $(CHECK_ROOT)/$$level/final/$$level.v || status=1; \
	done; exit $$status

# Routed slice timed flat across both levels, with clock insertion
# and skew, at every corner and mode
.PHONY: flat-timing
flat-timing: layout
	LEVEL_ROOT=$(CHECK_ROOT) FLAT_DIR=$(BUILD)/flat THREADS=$(THREADS) sh scripts/flat_timing.sh \
	  SS:func SS:shift TT:func FF:func FF:shift

# Floorplan and scan targets of a placed level
check-floorplan-%: $(BUILD)/%/3_place.odb
	LEVEL=$* BUILD_DIR=$(BUILD)/$* openroad -exit -no_init scripts/check_floorplan.tcl

# Every level rebuilt to GDS, the whole sign-off of each level,
# partitions first, then the project's own checks. Runs outside CI.
# The hand-off views are built beside the partitions' runs, since the
# slice's fault check plants a fault in the model writer and reads
# their sessions. Each whole run writes its figures to
# runs/signoff.csv. A release then runs each level again with
# --release on the same build, since a release compares its figures
# with that record.
SIGNOFF_FLAGS ?= --record

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)
	$(MAKE) layout
	$(MAKE) -j 2 handoff THREADS=3 > $(BUILD)/handoff.log 2>&1 & handoff=$$!; \
	  signoff run signoff/nlc_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS); lane=$$?; \
	  signoff run signoff/nlc_window.toml -j $(THREADS) $(SIGNOFF_FLAGS); window=$$?; \
	  wait $$handoff; views=$$?; tail -5 $(BUILD)/handoff.log; \
	  [ $$lane -eq 0 ] && [ $$window -eq 0 ] && [ $$views -eq 0 ]
	signoff run signoff/nlc_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k -j 3 own-checks THREADS=4

# The project's own checks of the routed levels, each run even where
# another fails
OWN_CHECKS := xcheck cell-share flat-timing scan-shift hold-buffers ir-sum class-search bus-check \
              model-check \
              $(foreach level,$(LEVELS),check-floorplan-$(level))

.PHONY: own-checks ir-sum
own-checks: $(OWN_CHECKS)

# Routed buses against the bus plan's layers, repeaters, stations and
# cycles
.PHONY: bus-check
bus-check: layout
	python3 scripts/bus_check.py --build $(CHECK_ROOT) --plan doc/bus_plan.rst

# Value ranges of the lane's class sums over every decision input
.PHONY: class-search
class-search:
	python3 scripts/class_search.py

# Partition, pin and top drop against the summed budget
ir-sum:
	python3 scripts/ir_sum.py --lane $(BUILD)/signoff/nlc_lane --window $(BUILD)/signoff/nlc_window \
	  --slice $(BUILD)/signoff/nlc_slice --config signoff/nlc_slice.toml

# Hold buffers of each routed level, and of the slice by channel
.PHONY: hold-buffers
hold-buffers: layout
	python3 scripts/hold_buffers.py $(BUILD)/hold_buffers.txt --build $(CHECK_ROOT)

# Causes of the hold buffers: each level's hold paths as its tree and
# routing stage repairs found them, and the buffers by the endpoint
# that they protect
.PHONY: hold-causes
hold-causes: layout
	$(foreach level,$(LEVELS),$(foreach stage,cts route,CORNERS="SS FF" HOLD_STAGE=$(stage) \
	  $(call layout_in,$(level),$(BUILD)/$(level),flow/hold_paths.tcl,$(BUILD)/$(level)/hold_paths_$(stage).log) && )) true
	python3 scripts/hold_causes.py --build $(BUILD) > $(BUILD)/hold_causes.txt || { cat $(BUILD)/hold_causes.txt; exit 1; }
	cat $(BUILD)/hold_causes.txt

# Power of each handed-over level by group of cells, from the power
# check of its recorded sign-off run
.PHONY: power-split
power-split:
	python3 scripts/power_split.py --build $(BUILD) --runs $(BUILD)/signoff > $(BUILD)/power_split.txt \
	  || { cat $(BUILD)/power_split.txt; exit 1; }
	cat $(BUILD)/power_split.txt

# Shift through every scan chain of a routed level. The slice reads
# the partitions' netlists as well. Nothing is rebuilt.
SCAN_NETLISTS_nlc_lane   = $(CHECK_ROOT)/nlc_lane/final/nlc_lane.v
SCAN_NETLISTS_nlc_window = $(CHECK_ROOT)/nlc_window/final/nlc_window.v
SCAN_NETLISTS_nlc_slice  = $(CHECK_ROOT)/nlc_slice/final/nlc_slice.v \
                            $(SCAN_NETLISTS_nlc_lane) $(SCAN_NETLISTS_nlc_window)

.PHONY: scan-shift
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

scan-shift-%: layout
	THREADS=$(THREADS) sh tools/scan_shift.sh $* $(CHECK_ROOT)/$*/scan_shift $(SCAN_NETLISTS_$*)

include tools/eco.mk

include flow/handoff.mk
