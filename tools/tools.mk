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
# layout LEVEL, SCRIPT, LOG
layout = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SIGNOFF_MODE=func \
  laypnr -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  if grep -E '\[WARNING STA-0(349|36[0-9]|471)\]' $(3); then \
    echo "$(3): a constraint names nothing"; exit 1; fi
