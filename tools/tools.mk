# ----------------------------------------------------------------
# tools.mk
# Tool commands behind the flow's make targets
# ----------------------------------------------------------------

# ================================================================
# Synthesis
# ================================================================

# synthesize LEVEL, OUT_DIR, SDC, BLACKBOXES, FILES, LOG
synthesize = SIGNOFF_MODE=func gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) "$(4)" $(5) > $(6) 2>&1 \
  || { tail -20 $(6); exit 1; }

# ================================================================
# Layout
# ================================================================

# The layout scripts use OpenROAD's commands, which laypnr runs.
# A constraint that names nothing only warns there (STA-0349,
# STA-0360 to STA-0369, STA-0471), so the log is searched and such a
# warning fails the stage.
#
# Options of laypnr's own that the stages take, such as the tree
# builder's skew bound, are set in the hooks file.
LAYOUT_HOOKS := tools/pnr_hooks.tcl

# layout LEVEL, SCRIPT, LOG
layout = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SIGNOFF_MODE=func \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  if grep -E '\[WARNING STA-0(349|36[0-9]|471)\]' $(3); then \
    echo "$(3): a constraint names nothing"; exit 1; fi

# ================================================================
# Equivalence
# ================================================================

# The placed netlist, scan chains stitched, against the RTL, with
# scan_en held low and the scan outputs, which the RTL ties low, left
# out of both. SRAMs and a level's hardened partitions are compared
# at their pins. The fault target plants one wrong gate in a copy of
# the netlist and passes only if the check then finds a difference.
EQCHECK_WALL ?= 600

# eqcheck_run LEVEL, OUT_DIR, EXTRA
eqcheck_run = python3 tools/eqcheck.py $(1) \
  --design $(or $(wildcard designs/$(1).json),design.json) \
  --netlist $(BUILD)/$(1)/3_place.v \
  --stages $(BUILD)/$(1)/synth/stages \
  --registers $(BUILD)/$(1)/synth/registers.tsv \
  --out $(2) --threads $(THREADS) --wall $(EQCHECK_WALL) \
  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
  --hold scan_en=0 --drop scan_out $(3) $(RTL_$(1))

eqcheck-%: place-%
	@mkdir -p $(BUILD)/$*/eqcheck
	$(call eqcheck_run,$*,$(BUILD)/$*/eqcheck,)

# Names that the rest of the project uses
equivalence-%: eqcheck-%
	@true

equivalence-fault-%: eqcheck-fault-%
	@true

eqcheck-fault-%: place-%
	@mkdir -p $(BUILD)/$*/eqcheck_fault
	$(call eqcheck_run,$*,$(BUILD)/$*/eqcheck_fault,--plant)
