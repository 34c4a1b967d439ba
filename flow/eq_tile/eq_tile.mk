# ----------------------------------------------------------------
# eq_tile.mk
# Tile flow from synthesis to its placed views and clock tree
# ----------------------------------------------------------------

TILE_BUILD = $(BUILD)/eq_tile
TILE_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["files"]))')
TILE_INC  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["inc"]))')

TILE_FUNC_SDC  = constraints/eq_tile_func.sdc
TILE_SHIFT_SDC = constraints/eq_tile_shift.sdc
TILE_SETUP     = flow/eq_tile/setup.tcl flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/asap7.tcl \
                 flow/lib/asap7.mk $(wildcard $(FLOW_HOOKS)/*.tcl)
TILE_WORDS     = $(PNR_VERSION) threads=$(THREADS)

# $(call tile_run,SCRIPT,LOG,ENVIRONMENT)
tile_run = @echo "eq_tile: $(2)"; mkdir -p $(TILE_BUILD)/logs; \
           BUILD_DIR=$(TILE_BUILD) $(3) $(call pnr_run,$(1),$(TILE_BUILD)/logs/$(2).log) \
           || { tail -20 $(TILE_BUILD)/logs/$(2).log; exit 1; }

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-report \
        tile-views tile-picture tile-check tile-check-fault tile-early tile-clock

tile: tile-report tile-views tile-picture tile-check

# ================================================================
# Synthesis
# ================================================================

tile-synth: $(TILE_BUILD)/1_synth.v

$(TILE_BUILD)/stamps/synth: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT),$(call synth_words,eq_tile) $(TILE_INC) $(LIBS_SS) $(SYNTH_DONT_USE))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/synth
	@echo "eq_tile: 1_synth"
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@$(call synth_run,eq_tile,$(TILE_RTL),$(TILE_INC),$(TILE_FUNC_SDC),$@,$(TILE_BUILD)/reports,$(TILE_BUILD)/logs/1_synth.log) \
	    || { tail -20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }

# ================================================================
# Floorplan, power grid and scan swap
# ================================================================

tile-floorplan: $(TILE_BUILD)/2_1_floorplan.odb
tile-pdn:       $(TILE_BUILD)/2_2_pdn.odb
tile-scan:      $(TILE_BUILD)/2_3_scan.odb

$(TILE_BUILD)/stamps/floorplan: $(TILE_BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/eq_tile/floorplan.tcl $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call tile_run,flow/eq_tile/floorplan.tcl,2_1_floorplan)

$(TILE_BUILD)/stamps/pdn: $(TILE_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/eq_tile/pdn.tcl $(TILE_SETUP),$(TILE_WORDS))

$(TILE_BUILD)/2_2_pdn.odb: $(TILE_BUILD)/stamps/pdn
	$(call tile_run,flow/eq_tile/pdn.tcl,2_2_pdn)

$(TILE_BUILD)/stamps/scan: $(TILE_BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/eq_tile/scan.tcl $(TILE_SETUP),$(TILE_WORDS))

$(TILE_BUILD)/2_3_scan.odb: $(TILE_BUILD)/stamps/scan
	$(call tile_run,flow/eq_tile/scan.tcl,2_3_scan)

# ================================================================
# Placement and its timing
# ================================================================

tile-place: $(TILE_BUILD)/3_3_place.odb

$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/2_3_scan.odb FORCE
	$(call stamp,$< flow/eq_tile/place.tcl $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

$(TILE_BUILD)/3_3_place.odb: $(TILE_BUILD)/stamps/place
	$(call tile_run,flow/eq_tile/place.tcl,3_place)

TILE_PLACED_REPORTS = $(TILE_BUILD)/reports/3_place_func_ss.txt $(TILE_BUILD)/reports/3_place_shift_ss.txt
tile-report: $(TILE_PLACED_REPORTS)

$(TILE_BUILD)/stamps/report: $(TILE_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< flow/eq_tile/report.tcl $(TILE_SETUP) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC),$(TILE_WORDS))

$(TILE_BUILD)/reports/3_place_%_ss.txt: $(TILE_BUILD)/stamps/report
	$(call tile_run,flow/eq_tile/report.tcl,3_place_$*_report,MODE=$* STAGE=3_3_place CLOCK_TREE=0 REPORT=3_place_$*_ss)

# ================================================================
# Views for the top
# ================================================================

TILE_VIEWS = $(TILE_BUILD)/views/eq_tile.lef $(foreach corner,SS TT FF,$(TILE_BUILD)/views/eq_tile_$(corner).lib)
tile-views: $(TILE_VIEWS)

$(TILE_BUILD)/stamps/views: $(TILE_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< flow/eq_tile/views.tcl $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

$(TILE_BUILD)/views/eq_tile.lef: $(TILE_BUILD)/stamps/views
	$(call tile_run,flow/eq_tile/views.tcl,views_lef,CORNER=LEF STAGE=3_3_place)

# One session a corner, so that each view keeps its own clock-to-output
$(TILE_BUILD)/views/eq_tile_%.lib: $(TILE_BUILD)/stamps/views
	$(call tile_run,flow/eq_tile/views.tcl,views_$*,CORNER=$* STAGE=3_3_place)

# ================================================================
# Clock tree
# ================================================================

tile-clock: $(TILE_BUILD)/reports/4_cts_func_ss.txt $(TILE_BUILD)/reports/4_cts_shift_ss.txt

$(TILE_BUILD)/stamps/clock: $(TILE_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< flow/eq_tile/clock.tcl $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

$(TILE_BUILD)/4_2_cts_repair.odb: $(TILE_BUILD)/stamps/clock
	$(call tile_run,flow/eq_tile/clock.tcl,4_cts)

$(TILE_BUILD)/stamps/clock_report: $(TILE_BUILD)/4_2_cts_repair.odb FORCE
	$(call stamp,$< flow/eq_tile/report.tcl $(TILE_SETUP) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC),$(TILE_WORDS))

$(TILE_BUILD)/reports/4_cts_%_ss.txt: $(TILE_BUILD)/stamps/clock_report
	$(call tile_run,flow/eq_tile/report.tcl,4_cts_$*_report,MODE=$* STAGE=4_2_cts_repair CLOCK_TREE=1 REPORT=4_cts_$*_ss)

# ================================================================
# Picture and checks
# ================================================================

tile-picture: $(TILE_BUILD)/eq_tile_placed.png

$(TILE_BUILD)/eq_tile_placed.png: $(TILE_BUILD)/3_3_place.odb scripts/picture.tcl
	@echo "eq_tile: picture"
	@QT_QPA_PLATFORM=offscreen DEF=$(TILE_BUILD)/3_3_place.def PICTURE=$@ \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/picture.log; exit 1; }

tile_check = SETUP=flow/eq_tile/setup.tcl DEF=$(1) \
             openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(2) 2>&1

tile-check: $(TILE_BUILD)/3_3_place.def
	@$(call tile_check,$<,$(TILE_BUILD)/logs/check_floorplan.log); status=$$?; \
	    grep -E '^(PASS|FAIL|FLOORPLAN)' $(TILE_BUILD)/logs/check_floorplan.log; exit $$status

# The check must fail on a tile with an exchange pin moved off its edge
tile-check-fault: $(TILE_BUILD)/3_3_place.def
	@awk '/^ *- xl_din\[3\] /{pin=1} pin && /FIXED/{sub(/FIXED \( [0-9]+ /, "FIXED ( 20000 "); pin=0} {print}' \
	    $< > $(TILE_BUILD)/fault_pin_side.def
	@if $(call tile_check,$(TILE_BUILD)/fault_pin_side.def,$(TILE_BUILD)/logs/check_floorplan_fault.log); then \
	    echo "floorplan check passed a tile with a misplaced pin"; exit 1; fi
	@echo "floorplan check failed on the misplaced pin, as it must:"
	@grep -E '^FAIL' $(TILE_BUILD)/logs/check_floorplan_fault.log

$(TILE_BUILD)/3_3_place.def: $(TILE_BUILD)/3_3_place.odb ;

tile-early: $(TILE_BUILD)/3_3_place.def
	signoff run signoff/eq_tile.toml -j $(THREADS) --early $< --out $(TILE_BUILD)/signoff_early
