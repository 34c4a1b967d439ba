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

# PORT_REFERENCE_ALL=1 also renames the register of the layout stages,
# which changes the layout. PORT_REFERENCE_SIGNOFF_<level> names a
# sign-off run of the level whose own parasitics are read, since its
# clock arrivals differ from the flow's by 1 to 2 ps.
PORT_REFERENCE_ALL ?= 0
reference_signoff = $(PORT_REFERENCE_SIGNOFF_$(1))
reference_spef    = $(if $(call reference_signoff,$(1)),$(BUILD)/signoff_runs/$(call reference_signoff,$(1))/parasitics/$(2).spef)

# The macro reads its tiles and memories by their views, as sign-off
reference_blocks_eq_tile =
reference_blocks_eq_top  = fakeregfile_64x64 fakeram_256x64 eq_tile
reference_views_eq_tile =
reference_views_eq_top  = $(MODELS_SRAM_LIBS) $(MODELS_TILE_VIEWS)/eq_tile_$(1).lib

# $(call port_reference_run,LEVEL,ACTION,LOG)
port_reference_run = DESIGN=$(1) ACTION=$(2) REFERENCE=constraints/$(1)_reference.tcl \
    REFERENCE_CORNERS=$(or $(PORT_REFERENCE_CORNERS),constraints/$(1)_reference_corners.tcl) WRITE_ALL=$(PORT_REFERENCE_ALL) \
    SPEF_SS=$(call reference_spef,$(1),SS) SPEF_TT=$(call reference_spef,$(1),TT) SPEF_FF=$(call reference_spef,$(1),FF) \
    LIMIT=$(PORT_REFERENCE_LIMIT) SOURCE='the routed $(1) of run $(PORT_REFERENCE_RUN)' \
    SDC=constraints/$(1)_func.sdc NETLISTS='$(BUILD)/$(1)/6_final.v' SPEF=$(BUILD)/$(1)/6_final.spef \
    WORK=$(BUILD)/$(1)/reference BLOCKS='$(reference_blocks_$(1))' \
    LIBS_SS='$(LIBS_SS)' LIBS_TT='$(LIBS_TT)' LIBS_FF='$(LIBS_FF)' \
    VIEWS_SS='$(call reference_views_$(1),SS)' VIEWS_TT='$(call reference_views_$(1),TT)' \
    VIEWS_FF='$(call reference_views_$(1),FF)' \
    sta -no_splash -exit $(PORT_REFERENCE_SCRIPT) > $(3) 2>&1; \
    status=$$?; grep '^port reference' $(3); \
    [ $$status -eq 0 ] || { tail -5 $(3); echo "port reference: FAIL, $(1), log $(3)"; exit 1; }

.PHONY: port-reference check-reference check-reference-tile check-reference-top check-reference-bad

# Writes constraints/<level>_reference.tcl from the routed levels in
# the build. The file is committed; run only to name new registers.
port-reference: port-reference-eq_tile port-reference-eq_top

port-reference-%:
	@[ -n "$(PORT_REFERENCE_RUN)" ] || { echo "port reference: name the run of the build, PORT_REFERENCE_RUN=..."; exit 1; }
	@mkdir -p $(BUILD)/$*/reports
	@$(call port_reference_run,$*,write,$(BUILD)/$*/reports/reference_write.log)

# The named registers still lie near the mean on the routed levels
check-reference: check-reference-tile check-reference-top

check-reference-tile:
	@mkdir -p $(BUILD)/eq_tile/reports
	@$(call port_reference_run,eq_tile,check,$(or $(REFERENCE_LOG),$(BUILD)/eq_tile/reports/reference.txt))

check-reference-top:
	@mkdir -p $(BUILD)/eq_top/reports
	@$(call port_reference_run,eq_top,check,$(BUILD)/eq_top/reports/reference.txt)

# A copy of the tile's file names, at SS, the register farthest from
# the mean that the check found. The check must fail on it.
REFERENCE_BAD = $(BUILD)/eq_tile/reference_bad

check-reference-bad:
	@mkdir -p $(REFERENCE_BAD)
	@$(call port_reference_run,eq_tile,check,$(REFERENCE_BAD)/good.txt) > /dev/null
	@far="$$(sed -n 's/^port reference: clk  SS  farthest \(.*\), [0-9.]* ps$$/\1/p' $(REFERENCE_BAD)/good.txt)"; \
	    [ -n "$$far" ] || { echo "port reference: no farthest register at SS in $(REFERENCE_BAD)/good.txt"; exit 1; }; \
	    sed "s|^set ::port_reference_pin(clk,SS) .*|set ::port_reference_pin(clk,SS) {$$far}|" \
	        constraints/eq_tile_reference_corners.tcl > $(REFERENCE_BAD)/eq_tile_reference_corners.tcl
	@if $(MAKE) -s check-reference-tile PORT_REFERENCE_CORNERS=$(REFERENCE_BAD)/eq_tile_reference_corners.tcl \
	        REFERENCE_LOG=$(REFERENCE_BAD)/bad.txt > $(REFERENCE_BAD)/bad.log 2>&1; then \
	    echo "port reference: a register far from the mean was not caught, log $(REFERENCE_BAD)/bad.txt"; exit 1; fi
	@grep '^port reference: FAIL' $(REFERENCE_BAD)/bad.txt | head -3
	@echo "port reference: bad reference rejected as expected"
