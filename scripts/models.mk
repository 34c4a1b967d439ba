# ----------------------------------------------------------------
# models.mk
# Timing views against routed timing at every corner
# ----------------------------------------------------------------

# The specification's limit between a view and routed timing
MODELS_LIMIT   = 10
MODELS_CORNERS = ss tt ff
MODELS_TIMER   = sta -no_splash -exit
MODELS_SCRIPT  = scripts/check_models.tcl

# The top is timed flat, with every tile's own routed netlist and
# parasitics. With MODELS_TOP_TILES = view the tiles' timing views
# stand in for them, as they did when the top's views were written.
MODELS_TOP_TILES ?= netlist

MODELS_SRAM_LIBS = $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

models_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

.PHONY: check-models check-models-tile check-models-top check-models-bad

check-models: check-models-tile check-models-top

# ================================================================
# Inputs of each level
# ================================================================

# The level's own netlist comes last among its netlists. Reset pins
# are compared on their plain arcs, without the SDC's bound on them.
MODELS_SDC_eq_tile         = constraints/eq_tile_func.sdc
MODELS_NETLISTS_eq_tile    = $(BUILD)/eq_tile/6_final.v
MODELS_SPEF_eq_tile        = $(BUILD)/eq_tile/6_final.spef
MODELS_BLOCKS_eq_tile      =
MODELS_RESET_PORTS_eq_tile =
models_libs_eq_tile        = $(LIBS_$(1))

# The top takes the tile that its own flow was given
MODELS_TILE_NETLIST = $(or $(TOP_TILE_NETLIST),$(BUILD)/eq_tile/6_final.v)
MODELS_TILE_SPEF    = $(or $(TOP_TILE_SPEF),$(BUILD)/eq_tile/6_final.spef)
MODELS_TILE_VIEWS   = $(or $(TOP_TILE_VIEWS),$(BUILD)/eq_tile/views)

MODELS_SDC_eq_top         = constraints/eq_top_func.sdc
MODELS_SPEF_eq_top        = $(BUILD)/eq_top/6_final.spef
MODELS_RESET_PORTS_eq_top = rst_n s_axi_aresetn
ifeq ($(MODELS_TOP_TILES),view)
MODELS_NETLISTS_eq_top = $(BUILD)/eq_top/6_final.v
MODELS_BLOCKS_eq_top   =
models_libs_eq_top     = $(LIBS_$(1)) $(MODELS_SRAM_LIBS) $(MODELS_TILE_VIEWS)/eq_tile_$(1).lib
else
MODELS_NETLISTS_eq_top = $(MODELS_TILE_NETLIST) $(BUILD)/eq_top/6_final.v
MODELS_BLOCKS_eq_top   = eq_tile=$(MODELS_TILE_SPEF)
models_libs_eq_top     = $(LIBS_$(1)) $(MODELS_SRAM_LIBS)
endif

# Files of the project that the routed timing of a level reads
# $(call models_routed_inputs,LEVEL,CORNER)
models_routed_inputs = $(MODELS_NETLISTS_$(1)) $(MODELS_SPEF_$(1)) \
                       $(foreach entry,$(MODELS_BLOCKS_$(1)),$(lastword $(subst =, ,$(entry)))) \
                       $(filter-out $(LIBS_$(2)) $(MODELS_SRAM_LIBS),$(call models_libs_$(1),$(2))) \
                       $(MODELS_SDC_$(1)) $(MODELS_SCRIPT) scripts/spef_names.tcl

models_view = $(BUILD)/$(1)/views/$(1)_$(2).lib

# ================================================================
# One level at one corner
# ================================================================

# $(call models_routed,LEVEL,CORNER,TABLE)
models_routed = DESIGN=$(1) CORNER=$(2) SIDE=routed TABLE=$(3) LIBS='$(call models_libs_$(1),$(2))' \
                SDC=$(MODELS_SDC_$(1)) RESET_PORTS='$(MODELS_RESET_PORTS_$(1))' \
                NETLISTS='$(MODELS_NETLISTS_$(1))' SPEF=$(MODELS_SPEF_$(1)) \
                BLOCK_SPEFS='$(MODELS_BLOCKS_$(1))' $(MODELS_TIMER) $(MODELS_SCRIPT)

# The SRAM views are read for the cells that the top's SDC derates
# $(call models_compare,LEVEL,CORNER,TABLE,VIEW,REPORT,WRAPPER)
models_compare = DESIGN=$(1) CORNER=$(2) SIDE=model TABLE=$(3) VIEW=$(4) REPORT=$(5) WRAPPER=$(6) \
                 LIBS='$(LIBS_$(2)) $(MODELS_SRAM_LIBS) $(4)' SDC=$(MODELS_SDC_$(1)) \
                 RESET_PORTS='$(MODELS_RESET_PORTS_$(1))' \
                 LIMIT=$(MODELS_LIMIT) $(MODELS_TIMER) $(MODELS_SCRIPT)

# The routed timing is kept in a table and timed again only when one
# of its inputs is newer, while the view is compared on every run. A
# report ends in its verdict, PASS or FAIL. The rule fails only when
# no verdict was written, so that every corner gets its report, and
# the level's target then judges the verdicts.
# $(call models_rule,LEVEL,CORNER)
define models_rule
$(BUILD)/$(1)/reports/models_$(2).txt: FORCE
	@rm -f $$@
	@for file in $(call models_routed_inputs,$(1),$(call models_upper,$(2))) \
	        $(call models_view,$(1),$(call models_upper,$(2))); do \
	    [ -f $$$$file ] || { echo "model comparison: FAIL, $(1) $(2): $$$$file is missing"; exit 1; }; done
	@mkdir -p $(BUILD)/$(1)/models $(BUILD)/$(1)/reports
	@table=$(BUILD)/$(1)/models/routed_$(2).txt; inputs="$(call models_routed_inputs,$(1),$(call models_upper,$(2)))"; \
	    if [ ! -f $$$$table ] || [ -n "$$$$(find $$$$inputs -newer $$$$table)" ]; then \
	        echo "$(1): routed timing at $(call models_upper,$(2))"; \
	        rm -f $$$$table; touch $$$$table.start; \
	        $(call models_routed,$(1),$(call models_upper,$(2)),$$$$table) > $(BUILD)/$(1)/models/routed_$(2).log 2>&1 \
	        || { tail -20 $(BUILD)/$(1)/models/routed_$(2).log; \
	             echo "model comparison: FAIL, $(1) $(2): routed timing did not finish"; exit 1; }; \
	        if [ -n "$$$$(find $$$$inputs -newer $$$$table.start)" ]; then rm -f $$$$table; \
	            echo "model comparison: FAIL, $(1) $(2): an input changed during the routed timing"; exit 1; fi; \
	        rm -f $$$$table.start; \
	    fi
	@echo "$(1): view against routed timing at $(call models_upper,$(2))"
	@$(call models_compare,$(1),$(call models_upper,$(2)),$(BUILD)/$(1)/models/routed_$(2).txt,$(call models_view,$(1),$(call models_upper,$(2))),$$@,$(BUILD)/$(1)/models/view_$(2).v) \
	    > $(BUILD)/$(1)/models/view_$(2).log 2>&1; \
	    tail -n1 $$@ 2>/dev/null | grep '^model comparison: ' \
	    || { tail -20 $(BUILD)/$(1)/models/view_$(2).log; \
	         echo "model comparison: FAIL, $(1) $(2): the comparison wrote no verdict"; exit 1; }
endef

$(foreach level,eq_tile eq_top,$(foreach corner,$(MODELS_CORNERS),$(eval $(call models_rule,$(level),$(corner)))))

# Every corner's report must end in PASS
# $(call models_verdict,LEVEL,REPORTS)
models_verdict = failed="$$(grep -L '^model comparison: PASS' $(2))"; \
                 if [ -n "$$failed" ]; then echo "model comparison of $(1): FAIL in" $$failed; exit 1; fi; \
                 echo "model comparison of $(1): PASS at $(call models_upper,$(MODELS_CORNERS))"

MODELS_TILE_REPORTS = $(foreach corner,$(MODELS_CORNERS),$(BUILD)/eq_tile/reports/models_$(corner).txt)
MODELS_TOP_REPORTS  = $(foreach corner,$(MODELS_CORNERS),$(BUILD)/eq_top/reports/models_$(corner).txt)

check-models-tile: $(MODELS_TILE_REPORTS)
	@$(call models_verdict,eq_tile,$^)

check-models-top: $(MODELS_TOP_REPORTS)
	@$(call models_verdict,eq_top,$^)

# ================================================================
# Negative test
# ================================================================

# A copy of the tile's slow view has the rising setup arc of one
# sample input 20 ps lower, which makes that input 20 ps optimistic.
# The comparison must fail on that arc, which the true view passes.
MODELS_BAD       = $(BUILD)/eq_tile/models/bad
MODELS_BAD_PIN   = xl_din[3]
MODELS_BAD_TABLE = $(BUILD)/eq_tile/models/routed_ss.txt

check-models-bad: $(BUILD)/eq_tile/reports/models_ss.txt
	@mkdir -p $(MODELS_BAD)
	@awk -v pin='pin("$(MODELS_BAD_PIN)")' -v shift=-20 ' \
	    index($$0, "pin(") { inside = index($$0, pin) > 0 } \
	    inside && /timing_type : setup_rising/ { arc = 1 } \
	    arc && /rise_constraint/ { table = 1; print; next } \
	    table { \
	        line = $$0; out = ""; \
	        while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
	            out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + shift); \
	            line = substr(line, RSTART + RLENGTH) } \
	        $$0 = out line; \
	        if (index($$0, ");")) { table = 0; arc = 0; inside = 0; changed++ } } \
	    { print } \
	    END { exit changed == 1 ? 0 : 1 }' \
	    $(call models_view,eq_tile,SS) > $(MODELS_BAD)/eq_tile_SS.lib \
	    || { echo "model comparison: the setup arc of $(MODELS_BAD_PIN) was not found in the view"; exit 1; }
	@$(call models_compare,eq_tile,SS,$(MODELS_BAD_TABLE),$(MODELS_BAD)/eq_tile_SS.lib,$(MODELS_BAD)/models_ss.txt,$(MODELS_BAD)/view_ss.v) \
	    > $(MODELS_BAD)/view_ss.log 2>&1; \
	    status=$$?; tail -n1 $(MODELS_BAD)/models_ss.txt 2>/dev/null; \
	    beyond() { sed -n '/^Arcs beyond the limit/,/^$$/p' $$1 | grep -q '^setup  *$(subst [,\[,$(MODELS_BAD_PIN)) *clk  *rise '; }; \
	    if [ $$status -eq 0 ] || ! beyond $(MODELS_BAD)/models_ss.txt || beyond $<; then \
	        echo "model comparison: the changed arc of $(MODELS_BAD_PIN) was not caught, logs $(MODELS_BAD)"; exit 1; fi
	@sed -n '/^Arcs beyond the limit/,/^$$/p' $(MODELS_BAD)/models_ss.txt | grep -E '^check|^setup  *$(subst [,\[,$(MODELS_BAD_PIN)) '
	@echo "model comparison: bad view rejected as expected"
