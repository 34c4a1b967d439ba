# ----------------------------------------------------------------
# reference.mk
# Reference registers of the port budgets
# ----------------------------------------------------------------

# A named register may lie this far from its clock's mean arrival at
# any corner of a new layout before the check fails
PORT_REFERENCE_LIMIT = 8

PORT_REFERENCE_SCRIPT = scripts/port_reference.tcl

# The macro reads its tiles and memories by their views, as sign-off
reference_views_eq_tile =
reference_views_eq_top  = $(MODELS_SRAM_LIBS) $(MODELS_TILE_VIEWS)/eq_tile_$(1).lib

# $(call port_reference_run,LEVEL,ACTION,LOG)
port_reference_run = DESIGN=$(1) ACTION=$(2) REFERENCE=constraints/$(1)_reference.tcl \
    LIMIT=$(PORT_REFERENCE_LIMIT) SOURCE='$(BUILD)/$(1)/6_final.v with its parasitics' \
    SDC=constraints/$(1)_func.sdc NETLISTS='$(BUILD)/$(1)/6_final.v' SPEF=$(BUILD)/$(1)/6_final.spef \
    WORK=$(BUILD)/$(1)/reference \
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
	@mkdir -p $(BUILD)/eq_tile/reports $(BUILD)/eq_top/reports
	@$(call port_reference_run,eq_tile,write,$(BUILD)/eq_tile/reports/reference_write.log)
	@$(call port_reference_run,eq_top,write,$(BUILD)/eq_top/reports/reference_write.log)

# The named registers still lie near the mean on the routed levels
check-reference:
	@mkdir -p $(BUILD)/eq_tile/reports $(BUILD)/eq_top/reports
	@$(call port_reference_run,eq_tile,check,$(BUILD)/eq_tile/reports/reference.txt)
	@$(call port_reference_run,eq_top,check,$(BUILD)/eq_top/reports/reference.txt)
