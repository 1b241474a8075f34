# ----------------------------------------------------------------
# eco.mk
# Layout scripts run in a folder of their own
# ----------------------------------------------------------------

# Kept apart from tools.mk, whose hash is in every stamp of the
# layout stages, so that a change here leaves those stages as built.

# ================================================================
# Layout
# ================================================================

# A script that reads a level's databases in a folder of its own, such
# as the hold path reports, with the same checks of the log as a stage.
# layout_in LEVEL, DIR, SCRIPT, LOG
layout_in = LEVEL=$(1) BUILD_DIR=$(2) THREADS=$(THREADS) SIGNOFF_MODE=func \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
  if grep -E '\[WARNING STA-0(349|36[0-9]|471)\]' $(4); then \
    echo "$(4): a constraint names nothing"; exit 1; fi
