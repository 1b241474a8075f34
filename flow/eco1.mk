# ----------------------------------------------------------------
# eco1.mk
# Warm-up tail ECO on the released window partition
# ----------------------------------------------------------------

# The ECO starts from the window's routed database of release 1.0,
# which the released stages above rebuild unchanged. Its sources, its
# window and its slice live under build/eco1, laid out like build/,
# so that the checks of the routed levels can read either.

ECO1        := $(BUILD)/eco1
ECO1_SRC    := $(ECO1)/src
ECO1_WINDOW := $(ECO1)/nlc_window
ECO1_SLICE  := $(ECO1)/nlc_slice
ECO1_PATCH  := eco/eco1.patch
ECO1_START  := $(BUILD)/nlc_window/6_final.odb

.PHONY: eco1 eco1-sources eco1-window eco1-slice eco1-equivalence

eco1: eco1-window eco1-slice

# ================================================================
# Sources
# ================================================================

# A copy of the released RTL, model and bench with the patch applied
ECO1_SOURCES := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv))

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCH))

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $@
	cp -r rtl model tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO1_PATCH)
	touch $@

eco1-sources: $(ECO1_SRC)/applied

# ================================================================
# Synthesis of the patched window
# ================================================================

# equiv compares the ECO'd window with this netlist, and the proof of
# the ECO'd window against the patched RTL steps through its stages.
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_nlc_window))

$(ECO1_WINDOW)/synth/inputs.sha256: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(ECO1_RTL) constraints/nlc_window.sdc tools/synth.tcl tools/tools.mk)

$(ECO1_WINDOW)/synth/nlc_window.v: $(ECO1_WINDOW)/synth/inputs.sha256
	$(call synthesize,nlc_window,$(ECO1_WINDOW)/synth,constraints/nlc_window.sdc,,$(ECO1_RTL),$(ECO1_WINDOW)/synth/synth.log)
	@cat $(ECO1_WINDOW)/synth/summary.txt

# ================================================================
# ECO stages
# ================================================================

# Each stage saves a database, as the released stages do, and reruns
# when the content of its inputs changes.
ECO1_FLOW := $(FLOW_COMMON) flow/nlc_window.tcl constraints/nlc_window.sdc tools/tools.mk tools/eco.mk

# eco1_stage DATABASE, SCRIPT, INPUT, CORNERS, LOG
define eco1_stage
$(ECO1_WINDOW)/$(1).sha256: $(3) FORCE
	$$(call stamp,$(3) $(2) $(ECO1_FLOW))

$(ECO1_WINDOW)/$(1).odb: $(ECO1_WINDOW)/$(1).sha256
	$(if $(4),CORNERS="$(4)") ECO_START=$(ECO1_START) \
	  $$(call layout_in,nlc_window,$(ECO1_WINDOW),$(2),$(ECO1_WINDOW)/$(or $(5),$(1)).log)
endef

$(eval $(call eco1_stage,5_4_eco1_netlist,flow/eco1_netlist.tcl,$(ECO1_START)))
$(eval $(call eco1_stage,5_5_eco1_place,flow/eco1_place.tcl,$(ECO1_WINDOW)/5_4_eco1_netlist.odb))
$(eval $(call eco1_stage,5_6_eco1_route,flow/eco1_route.tcl,$(ECO1_WINDOW)/5_5_eco1_place.odb,SS FF))

# Timing of the changed paths, a session for each corner as the
# sign-off's; the slow corner's session runs last and saves.
$(ECO1_WINDOW)/5_7_eco1_timing.sha256: $(ECO1_WINDOW)/5_6_eco1_route.odb FORCE
	$(call stamp,$(ECO1_WINDOW)/5_6_eco1_route.odb flow/eco1_timing.tcl $(ECO1_FLOW))

$(ECO1_WINDOW)/5_7_eco1_timing.odb: $(ECO1_WINDOW)/5_7_eco1_timing.sha256
	CORNER=FF ECO_START=$(ECO1_START) \
	  $(call layout_in,nlc_window,$(ECO1_WINDOW),flow/eco1_timing.tcl,$(ECO1_WINDOW)/5_7_eco1_timing_ff.log)
	CORNER=SS ECO_START=$(ECO1_START) \
	  $(call layout_in,nlc_window,$(ECO1_WINDOW),flow/eco1_timing.tcl,$(ECO1_WINDOW)/5_7_eco1_timing.log)

# The released final stage, run unchanged on the ECO'd routing
$(eval $(call eco1_stage,6_final,flow/final.tcl,$(ECO1_WINDOW)/5_7_eco1_timing.odb,SS FF,final))

# Every hold buffer of the ECO'd window was inserted by a released
# stage, so their logs stand beside the ECO's for the hold buffer
# count.
ECO1_RELEASED_LOGS := $(foreach stage,floorplan place cts route,$(ECO1_WINDOW)/$(stage).log)

$(ECO1_RELEASED_LOGS): $(ECO1_WINDOW)/%.log: $(BUILD)/nlc_window/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/nlc_window/$*.log $@

$(ECO1_WINDOW)/final/nlc_window.def $(ECO1_WINDOW)/final/nlc_window.v \
$(ECO1_WINDOW)/final/nlc_window.spef: $(ECO1_WINDOW)/6_final.odb
	@test -s $@

# ================================================================
# Window GDS and views
# ================================================================

$(ECO1_WINDOW)/final/nlc_window.gds: $(ECO1_WINDOW)/6_final.odb flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd defpath=$(ECO1_WINDOW)/final/nlc_window.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd layouts="$(GDS_CELLS)" -r flow/gds.py > $(ECO1_WINDOW)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_WINDOW)/gds.log; rm -f $@; exit 1; }

# One session a corner, from an SDC without driving cells, as for the
# released views
$(ECO1_WINDOW)/views/views.done: $(ECO1_WINDOW)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' constraints/nlc_window.sdc > $(@D)/nlc_window.sdc
	$(foreach corner,SS TT FF,CORNER=$(corner) \
	  $(call layout_in,nlc_window,$(ECO1_WINDOW),flow/abstract.tcl,$(ECO1_WINDOW)/abstract_$(corner).log) && ) true
	touch $@

eco1-window: $(ECO1_WINDOW)/final/nlc_window.gds $(ECO1_WINDOW)/views/views.done $(ECO1_RELEASED_LOGS)

# ================================================================
# Slice
# ================================================================

# The slice keeps its released netlist, placement, tree and routing;
# only its GDS is merged again, with the ECO'd window's layout.
ECO1_SLICE_FILES := $(foreach kind,def v spef,$(ECO1_SLICE)/final/nlc_slice.$(kind)) \
                    $(ECO1_SLICE)/reports/6_final_summary.txt

$(ECO1_SLICE)/final/nlc_slice.%: $(BUILD)/nlc_slice/final/nlc_slice.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_SLICE)/reports/6_final_summary.txt: $(BUILD)/nlc_slice/reports/6_final_summary.txt
	@mkdir -p $(@D)
	cp $< $@

ECO1_SLICE_LEFS    := $(BUILD)/nlc_lane/views/nlc_lane.lef $(ECO1_WINDOW)/views/nlc_window.lef
ECO1_SLICE_LAYOUTS := $(BUILD)/nlc_lane/final/nlc_lane.gds $(ECO1_WINDOW)/final/nlc_window.gds

$(ECO1_SLICE)/final/nlc_slice.gds: $(ECO1_SLICE)/final/nlc_slice.def $(ECO1_WINDOW)/views/views.done \
    $(ECO1_SLICE_LAYOUTS) flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd defpath=$(ECO1_SLICE)/final/nlc_slice.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(ECO1_SLICE_LEFS)" \
	  -rd layouts="$(ECO1_SLICE_LAYOUTS) $(GDS_CELLS)" -r flow/gds.py > $(ECO1_SLICE)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_SLICE)/gds.log; rm -f $@; exit 1; }

# The slice's stage logs, which count its hold buffers, stand with it.
ECO1_SLICE_LOGS := $(foreach stage,floorplan place cts route final,$(ECO1_SLICE)/$(stage).log)

$(ECO1_SLICE_LOGS): $(ECO1_SLICE)/%.log: $(BUILD)/nlc_slice/%.log
	@mkdir -p $(@D)
	cp $< $@

# The lanes stand as released.
$(ECO1)/nlc_lane:
	@mkdir -p $(ECO1)
	ln -sfn ../nlc_lane $@

eco1-slice: $(ECO1_SLICE_FILES) $(ECO1_SLICE_LOGS) $(ECO1_SLICE)/final/nlc_slice.gds $(ECO1)/nlc_lane

# ================================================================
# Equivalence
# ================================================================

# The ECO'd routed window against the patched RTL, scan_en held low
eco1-equivalence: $(ECO1_WINDOW)/final/nlc_window.v $(ECO1_WINDOW)/synth/nlc_window.v
	@mkdir -p $(ECO1_WINDOW)/equivalence
	$(call equivalence_in,nlc_window,designs/nlc_window_eco1.json,$(ECO1_WINDOW)/final/nlc_window.v,$(ECO1_WINDOW)/synth,$(ECO1_WINDOW)/equivalence,$(ECO1_RTL),)
