# ----------------------------------------------------------------
# eco.mk
# Tool commands behind the ECO's make targets
# ----------------------------------------------------------------

# Kept apart from tools.mk, whose hash is in every stamp of the
# released stages, so that adding these leaves those stages as built.

# ================================================================
# Layout
# ================================================================

# An ECO stage runs on a level's database in a folder of its own,
# with the same checks of the log as a released stage.
# layout_in LEVEL, DIR, SCRIPT, LOG
layout_in = LEVEL=$(1) BUILD_DIR=$(2) THREADS=$(THREADS) SIGNOFF_MODE=func \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
  if grep -E '\[WARNING STA-0(349|36[0-9]|471)\]' $(4); then \
    echo "$(4): a constraint names nothing"; exit 1; fi

# ================================================================
# Equivalence
# ================================================================

# A routed netlist against patched RTL, through the stages of the
# patched RTL's own synthesis, as eqcheck_run does for a placed one.
# equivalence_in LEVEL, DESIGN, NETLIST, SYNTH_DIR, OUT_DIR, FILES, EXTRA
equivalence_in = python3 tools/eqcheck.py $(1) \
  --design $(2) --netlist $(3) \
  --stages $(4)/stages --registers $(4)/registers.tsv \
  --out $(5) --threads $(THREADS) --wall $(EQCHECK_WALL) \
  --hold scan_en=0 --drop scan_out $(7) $(6)
