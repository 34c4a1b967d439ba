# ----------------------------------------------------------------
# signoff.mk
# Sign-off runs of the function checks and every level
# ----------------------------------------------------------------

SIGNOFF_RUNS   = $(BUILD)/signoff_runs
SIGNOFF_GROUPS = lock,design,bench,coverage,mutants

# ================================================================
# Function checks of every landing
# ================================================================

# The bench and the mutants need only the sources. The tile is judged
# through the top's bench, so both levels run the same bench.
.PHONY: function-tile function-top function
function-tile:
	signoff run signoff/eq_tile.toml -j $(THREADS) --only $(SIGNOFF_GROUPS) \
	    --out $(SIGNOFF_RUNS)/eq_tile_function

function-top:
	signoff run signoff/eq_top.toml -j $(THREADS) --only $(SIGNOFF_GROUPS) \
	    --out $(SIGNOFF_RUNS)/eq_top_function

function: function-tile function-top

# ================================================================
# Whole sign-off
# ================================================================

# Release 1.0: every level from a clean build to GDS, the tile first,
# then the macro's views, flat timing and the project's own checks,
# which read the views and layouts as they stand. Every step runs, and
# the target fails if any of them failed. make signoff signs off the
# current release (flow/eco.mk).
.PHONY: signoff-1.0
signoff-1.0:
	@status=0; \
	for step in tile-signoff top-signoff top-views top-flat check-models check-reference check-reset check-vt check-pins \
	        check-scan; do \
	    $(MAKE) -k $$step PORT_REFERENCE_SIGNOFF_eq_tile=eq_tile_record \
	        PORT_REFERENCE_SIGNOFF_eq_top=$(TOP_SIGNOFF_RUN) || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# ================================================================
# Release
# ================================================================

# The release bars of release 1.0 at both levels on the build as it
# stands: every check runs again and nothing may be open. No layout
# step runs here, so it follows make signoff-1.0 on the same build.
.PHONY: release-1.0
release-1.0:
	@status=0; \
	for level in eq_tile eq_top; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_RUNS)/$${level}_release \
	        || { echo "release: $$level failed"; status=1; }; \
	done; \
	exit $$status
