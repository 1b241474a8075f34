# ----------------------------------------------------------------
# handoff.mk
# Hand-off views of the routed slice
# ----------------------------------------------------------------

# make handoff reads the routed files of the build as they stand and
# rebuilds none of them; make signoff runs it, through the model check,
# after the whole sign-off runs.
# Each timing session reads the flat slice and takes about three
# minutes at THREADS=4.
# HANDOFF_ROOT is the folder that holds the three routed levels, each
# in a folder of its own name, and HANDOFF the folder written.

HANDOFF_ROOT    ?= $(BUILD)
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
CORNER_ss := SS
CORNER_tt := TT
CORNER_ff := FF

ROUTED := $(foreach level,$(LEVELS),$(HANDOFF_ROOT)/$(level)/final/$(level).v \
            $(HANDOFF_ROOT)/$(level)/final/$(level).spef)
HANDOFF_FLAT := $(ROUTED) flow/handoff_flat.tcl flow/platform.tcl

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF)/lib/nlc_slice_$(mode)_$(corner)_late.lib \
                  $(HANDOFF)/lib/nlc_slice_$(mode)_$(corner)_early.lib))
HANDOFF_FILES := $(HANDOFF)/gds/check.txt \
                 $(HANDOFF)/lef/nlc_slice.lef \
                 $(HANDOFF_LIBS) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/nlc_slice_$(mode).sdc) \
                 $(HANDOFF)/netlist/nlc_slice.v $(HANDOFF)/netlist/nlc_slice_flat.v \
                 $(foreach level,$(LEVELS),$(HANDOFF)/spef/$(level).spef) \
                 $(HANDOFF)/partitions/views.done

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.sha256
	@cat $(HANDOFF)/gds/check.txt $(HANDOFF)/lef/check.txt $(HANDOFF)/netlist/check.txt \
	  | grep -E '^(PASS|FAIL)'

# A timing session reads the levels in HANDOFF_ROOT. It fails on an
# error, or on a SPEF line that it could not place.
# sta_session SCRIPT, LOG
sta_session = LEVEL_ROOT=$(HANDOFF_ROOT) sta -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }; \
  if grep -qE '^Warning [0-9]+: .*\.spef line' $(2); then \
    grep -m 5 -E '^Warning [0-9]+: .*\.spef line' $(2); echo "$(2): SPEF not read whole"; exit 1; fi

# ================================================================
# GDS
# ================================================================

# The slice's own GDS already holds the partitions' layouts. It is
# copied and checked on every call, since its rule would pull in the
# layout stages.
$(HANDOFF)/gds/check.txt: FORCE
	@mkdir -p $(@D)
	@if [ $(HANDOFF_ROOT)/nlc_slice/final/nlc_slice.gds -ot $(HANDOFF_ROOT)/nlc_slice/final/nlc_slice.def ]; then \
	  echo "FAIL the slice's GDS is older than its DEF: make gds-nlc_slice"; exit 1; fi
	cp $(HANDOFF_ROOT)/nlc_slice/final/nlc_slice.gds $(@D)/nlc_slice.gds
	python3 scripts/handoff_check.py gds $(@D)/nlc_slice.gds \
	  --def $(HANDOFF_ROOT)/nlc_slice/final/nlc_slice.def \
	  $(foreach level,$(PARTITIONS),--partition $(HANDOFF_ROOT)/$(level)/final/$(level).gds) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# ================================================================
# Abstract
# ================================================================

# Written from the DEF, then read back in OpenROAD with the views
# that the DEF's cells need and compared with the DEF.
HANDOFF_LEF_VIEWS := $(wordlist 2,4,$(GDS_LEFS)) \
                     $(foreach level,$(PARTITIONS),$(HANDOFF_ROOT)/$(level)/views/$(level).lef)

$(HANDOFF)/lef/nlc_slice.lef: $(HANDOFF_ROOT)/nlc_slice/final/nlc_slice.def $(HANDOFF_LEF_VIEWS) \
                              scripts/handoff_lef.py flow/handoff_lef_check.tcl
	@mkdir -p $(@D)
	python3 scripts/handoff_lef.py $< $@
	HANDOFF_LEF=$@ HANDOFF_LEFS="$(HANDOFF_LEF_VIEWS)" LEVEL_ROOT=$(HANDOFF_ROOT) \
	  openroad -exit -no_init -no_splash flow/handoff_lef_check.tcl > $(@D)/check.txt 2>&1; \
	  status=$$?; grep -E '^(pins|PASS|FAIL)' $(@D)/check.txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(@D)/check.txt; then rm -f $@; exit 1; fi

# ================================================================
# Liberty models
# ================================================================

# Each corner and mode in a session of its own, from the slice's
# constraints less the driving cells, which the model would count
# into every arc, and less the latency-free bound on rst_n, which a
# cell arc cannot hold. rst_n is then modelled as a synchronous input.
$(HANDOFF)/lib/nlc_slice_%_late.lib $(HANDOFF)/lib/nlc_slice_%_early.lib: \
    $(HANDOFF_FLAT) constraints/nlc_slice.sdc flow/handoff_model.tcl scripts/handoff_model.py
	@mkdir -p $(HANDOFF)/work/$* $(HANDOFF)/logs $(HANDOFF)/lib
	grep -v '^ *set_driving_cell' constraints/nlc_slice.sdc \
	  | grep -v '^ *set_max_delay .*rst_n' > $(HANDOFF)/work/$*/nlc_slice.sdc
	CORNER=$(CORNER_$(word 2,$(subst _, ,$*))) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_OUT=$(HANDOFF)/work/$* HANDOFF_SDC=$(HANDOFF)/work/$*/nlc_slice.sdc \
	  $(call sta_session,flow/handoff_model.tcl,$(HANDOFF)/logs/model_$*.log)
	python3 scripts/handoff_model.py --nominal $(HANDOFF)/work/$*/nlc_slice_$*_nominal.lib \
	  --figures $(HANDOFF)/work/$*/nlc_slice_$*_figures.txt \
	  --late $(HANDOFF)/lib/nlc_slice_$*_late.lib --early $(HANDOFF)/lib/nlc_slice_$*_early.lib

# ================================================================
# Constraints
# ================================================================

# Each mode's constraints as read on the flat routed slice at SS,
# with the port budgets' reference pins resolved
$(HANDOFF)/sdc/nlc_slice_%.sdc: $(HANDOFF_FLAT) constraints/nlc_slice.sdc flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	CORNER=SS SIGNOFF_MODE=$* HANDOFF_OUT=$@.new \
	  $(call sta_session,flow/handoff_sdc.tcl,$(HANDOFF)/logs/sdc_$*.log)
	mv $@.new $@

# ================================================================
# Netlists and parasitics
# ================================================================

# The hierarchical netlist holds the three levels' modules, the flat
# one a single module.
$(HANDOFF)/netlist/nlc_slice.v: $(ROUTED)
	@mkdir -p $(@D)
	cat $(foreach level,$(PARTITIONS) nlc_slice,$(HANDOFF_ROOT)/$(level)/final/$(level).v) > $@

$(HANDOFF)/netlist/nlc_slice_flat.v: $(ROUTED) flow/handoff_netlist.tcl scripts/handoff_check.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	HANDOFF_OUT=$@ LEVEL_ROOT=$(HANDOFF_ROOT) \
	  yosys -q -l $(HANDOFF)/logs/netlist.log -c flow/handoff_netlist.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/logs/netlist.log; rm -f $@; exit 1; }
	python3 scripts/handoff_check.py netlist $@ \
	  $(foreach level,$(LEVELS),--level $(HANDOFF_ROOT)/$(level)/final/$(level).v) > $(@D)/check.txt \
	  || { cat $(@D)/check.txt; rm -f $@; exit 1; }

define spef_rule
$(HANDOFF)/spef/$(1).spef: $(HANDOFF_ROOT)/$(1)/final/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call spef_rule,$(level))))

# ================================================================
# Partition views and budgets
# ================================================================

HANDOFF_PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(HANDOFF_ROOT)/$(level)/views/$(level).lef \
                             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(level)/views/$(level)_$(corner).lib) \
                             constraints/$(level).sdc)

$(HANDOFF)/partitions/views.done: $(HANDOFF_PARTITION_VIEWS)
	@mkdir -p $(@D)
	cp $^ $(@D)
	touch $@

# ================================================================
# Manifest
# ================================================================

# Hashes of every hand-off file and of the routed files it came from.
# A routed file is named from the build folder, so a root other than
# the build's own shows in its path.
$(HANDOFF)/MANIFEST.sha256: $(HANDOFF_FILES)
	cd $(HANDOFF) && find . -type f ! -path './work/*' ! -path './logs/*' ! -name 'MANIFEST*' \
	  ! -name '*.txt' ! -name '*.done' | sort | xargs sha256sum > MANIFEST.new
	sha256sum $(ROUTED) $(foreach level,$(LEVELS),$(HANDOFF_ROOT)/$(level)/final/$(level).def) \
	  | sed 's|  |  routed: |; s|routed: $(BUILD)/|routed: |' >> $(HANDOFF)/MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $@

# ================================================================
# Model check
# ================================================================

# Every Liberty view of the hand-off, each mode at each corner,
# against flat timing of the routed slice, port group by port group
MODEL_CHECK ?= $(BUILD)/model_check

# Views timed side by side, each with THREADS threads
CHECK_JOBS ?= 2

.PHONY: model-check
model-check: handoff
	CHECK_DIR=$(MODEL_CHECK) MODEL_DIR=$(HANDOFF)/lib LEVEL_ROOT=$(HANDOFF_ROOT) THREADS=$(THREADS) \
	  CHECK_JOBS=$(CHECK_JOBS) sh scripts/model_check.sh

# The same views written again from the figures that the timing
# sessions recorded, into a folder of their own, and checked there.
# A change to the writer's last step shows without new sessions.
REWRITE ?= $(BUILD)/model_rewrite

.PHONY: model-check-rewrite
model-check-rewrite:
	@mkdir -p $(REWRITE)/lib
	for views in $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS))); do \
	  python3 scripts/handoff_model.py --nominal $(HANDOFF)/work/$$views/nlc_slice_$${views}_nominal.lib \
	    --figures $(HANDOFF)/work/$$views/nlc_slice_$${views}_figures.txt \
	    --late $(REWRITE)/lib/nlc_slice_$${views}_late.lib \
	    --early $(REWRITE)/lib/nlc_slice_$${views}_early.lib || exit 1; \
	done
	CHECK_DIR=$(REWRITE) MODEL_DIR=$(REWRITE)/lib LEVEL_ROOT=$(HANDOFF_ROOT) THREADS=$(THREADS) \
	  CHECK_JOBS=$(CHECK_JOBS) sh scripts/model_check.sh
