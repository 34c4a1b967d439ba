# ----------------------------------------------------------------
# Makefile
# Build of the Sneezeweed-EQ levels
# ----------------------------------------------------------------

THREADS ?= 4
BUILD   ?= build
export THREADS

# Jobs of a whole sign-off run. At 4 the macro's deck and mutants took
# over three hours beside its other checks (run signoff-clean-2).
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/lib/asap7.mk

# ================================================================
# Stage stamps
# ================================================================

# A stamp holds a hash of the files and settings that a stage reads.
# It is rewritten only when the hash changes, so a stage runs again
# when its inputs change in content, not in date.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ================================================================
# Levels
# ================================================================

.PHONY: all ci clean
all: tile tile-clock

include flow/eq_tile/eq_tile.mk

# ----------------------------------------------------------------
# Top level: flow/eq_top/eq_top.mk adds its targets and joins 'all'
# ----------------------------------------------------------------
-include flow/eq_top/eq_top.mk

# ================================================================
# Project checks
# ================================================================

-include scripts/checks.mk
-include scripts/models.mk
-include scripts/reference.mk

# ================================================================
# Sign-off
# ================================================================

include signoff/signoff.mk

# ================================================================
# Hand-off
# ================================================================

include flow/handoff.mk
include flow/eco.mk

# ================================================================
# Integration and cleaning
# ================================================================

# Every landing: the function checks of both levels on the release 1.1
# sources, the fault on 1.0, each level's flow at full size through
# detailed routing with its equivalence and early checks, the tile's
# ECO with its equivalence and layout difference, and the project's own
# checks with their bad inputs.
ci: eco-function eco-fault eco-fault-1-1 eco-fault-1-1-bad tile-ci tile tile-check-fault tile-early top-ci top-views \
    eco-tile-results eco-tile-equiv eco-diff eco-diff-bad \
    check-reset check-vt check-pins check-scan \
    check-reset-bad check-vt-bad check-pins-bad check-scan-bad check-models-bad \
    check-mutant-back-rotate check-mutant-back-rotate-bad \
    check-reference-tile check-reference-bad check-abstract-supply-bad

clean:
	rm -rf $(BUILD)/eq_tile $(BUILD)/eq_top
