# ----------------------------------------------------------------
# handoff.mk
# Macro files for chip integration
# ----------------------------------------------------------------

HANDOFF     = $(BUILD)/handoff
HANDOFF_TOP = $(BUILD)/eq_top

# The macro's netlist instantiates the tile, so the routed netlist and
# parasitics of the tile that the macro was built with go along, for
# flat timing and simulation. The flow extracts one set of parasitics,
# which serves every corner.
HANDOFF_TILE_NETLIST = $(or $(TOP_TILE_NETLIST),$(BUILD)/eq_tile/6_final.v)
HANDOFF_TILE_SPEF    = $(or $(TOP_TILE_SPEF),$(BUILD)/eq_tile/6_final.spef)

HANDOFF_FILES = $(HANDOFF)/eq_top.gds \
                $(HANDOFF)/eq_top.lef \
                $(foreach corner,SS TT FF,$(HANDOFF)/eq_top_$(corner).lib) \
                $(HANDOFF)/eq_top.v \
                $(HANDOFF)/eq_top.spef \
                $(HANDOFF)/eq_tile.v \
                $(HANDOFF)/eq_tile.spef \
                $(HANDOFF)/eq_top_func.sdc \
                $(HANDOFF)/eq_top_shift.sdc \
                $(HANDOFF)/eq_top_pins.csv \
                $(HANDOFF)/eq_top_clock_latency.txt

.PHONY: handoff

handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# ================================================================
# Copies
# ================================================================

handoff_copy = @mkdir -p $(@D); cp $< $@.new && mv $@.new $@

$(HANDOFF)/eq_top.gds: $(HANDOFF_TOP)/6_final.gds
	$(handoff_copy)

$(HANDOFF)/eq_top.lef: $(HANDOFF_TOP)/views/eq_top.lef
	$(handoff_copy)

$(HANDOFF)/eq_top_%.lib: $(HANDOFF_TOP)/views/eq_top_%.lib
	$(handoff_copy)

$(HANDOFF)/eq_top.v: $(HANDOFF_TOP)/6_final.v
	$(handoff_copy)

$(HANDOFF)/eq_top.spef: $(HANDOFF_TOP)/6_final.spef
	$(handoff_copy)

$(HANDOFF)/eq_tile.v: $(HANDOFF_TILE_NETLIST)
	$(handoff_copy)

$(HANDOFF)/eq_tile.spef: $(HANDOFF_TILE_SPEF)
	$(handoff_copy)

$(HANDOFF)/eq_top_%.sdc: constraints/eq_top_%.sdc
	$(handoff_copy)

# ================================================================
# Pin plan and clock latency
# ================================================================

$(HANDOFF)/eq_top_pins.csv: $(HANDOFF)/eq_top.lef scripts/pin_plan.py
	@python3 scripts/pin_plan.py $< --macro eq_top --output $@.new && mv $@.new $@

# The clock report of the routed macro, one row per corner and
# register group
HANDOFF_LATENCY = $(HANDOFF_TOP)/reports/6_final_clock_latency.txt

$(HANDOFF)/eq_top_clock_latency.txt: $(HANDOFF_LATENCY)
	@[ -f $< ] || { echo "handoff: the macro's clock latency report $< does not exist"; exit 1; }
	@for corner in SS TT FF; do grep -q "^$$corner " $< \
	    || { echo "handoff: $< has no row for $$corner"; exit 1; }; done
	$(handoff_copy)
