# ----------------------------------------------------------------
# reference.mk
# Reference registers of the port budgets
# ----------------------------------------------------------------

# A named register may lie this much further from its clock's mean
# arrival at its corner than the nearest register before the check
# fails. Sign-off reads a register 2.2 ps from the mean as the mean,
# and one 4.8 ps from it as a budget that is easier than the
# specification's (run top13-timing).
PORT_REFERENCE_LIMIT = 1

PORT_REFERENCE_SCRIPT = scripts/port_reference.tcl

# The macro reads its tiles and memories by their views, as sign-off
reference_blocks_eq_tile =
reference_blocks_eq_top  = fakeregfile_64x64 fakeram_256x64 eq_tile
reference_views_eq_tile =
reference_views_eq_top  = $(MODELS_SRAM_LIBS) $(MODELS_TILE_VIEWS)/eq_tile_$(1).lib

# $(call port_reference_run,LEVEL,ACTION,LOG)
port_reference_run = DESIGN=$(1) ACTION=$(2) REFERENCE=constraints/$(1)_reference.tcl \
    LIMIT=$(PORT_REFERENCE_LIMIT) SOURCE='the routed $(1) of run $(PORT_REFERENCE_RUN)' \
    SDC=constraints/$(1)_func.sdc NETLISTS='$(BUILD)/$(1)/6_final.v' SPEF=$(BUILD)/$(1)/6_final.spef \
    WORK=$(BUILD)/$(1)/reference BLOCKS='$(reference_blocks_$(1))' \
    LIBS_SS='$(LIBS_SS)' LIBS_TT='$(LIBS_TT)' LIBS_FF='$(LIBS_FF)' \
    VIEWS_SS='$(call reference_views_$(1),SS)' VIEWS_TT='$(call reference_views_$(1),TT)' \
    VIEWS_FF='$(call reference_views_$(1),FF)' \
    sta -no_splash -exit $(PORT_REFERENCE_SCRIPT) > $(3) 2>&1; \
    status=$$?; grep '^port reference' $(3); \
    [ $$status -eq 0 ] || { tail -5 $(3); echo "port reference: FAIL, $(1), log $(3)"; exit 1; }

.PHONY: port-reference check-reference check-reference-bad

# Writes constraints/<level>_reference.tcl from the routed levels in
# the build. The file is committed; run only to name new registers.
port-reference:
	@[ -n "$(PORT_REFERENCE_RUN)" ] || { echo "port reference: name the run of the build, PORT_REFERENCE_RUN=..."; exit 1; }
	@mkdir -p $(BUILD)/eq_tile/reports $(BUILD)/eq_top/reports
	@$(call port_reference_run,eq_tile,write,$(BUILD)/eq_tile/reports/reference_write.log)
	@$(call port_reference_run,eq_top,write,$(BUILD)/eq_top/reports/reference_write.log)

# The named registers still lie near the mean on the routed levels
check-reference:
	@mkdir -p $(BUILD)/eq_tile/reports $(BUILD)/eq_top/reports
	@$(call port_reference_run,eq_tile,check,$(BUILD)/eq_tile/reports/reference.txt)
	@$(call port_reference_run,eq_top,check,$(BUILD)/eq_top/reports/reference.txt)
