# ----------------------------------------------------------------
# eq_tile.mk
# Tile flow from synthesis to GDS, views and sign-off
# ----------------------------------------------------------------

TILE_BUILD = $(BUILD)/eq_tile
TILE_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["files"]))')
TILE_INC  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["inc"]))')

TILE_FUNC_SDC  = constraints/eq_tile_func.sdc
TILE_SHIFT_SDC = constraints/eq_tile_shift.sdc
TILE_HOOKS     = floorplan pdn scan place clock global_route route fill eco final timing_reports
TILE_SETUP     = flow/eq_tile/setup.tcl flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/asap7.tcl \
                 flow/lib/asap7.mk $(wildcard $(TILE_HOOKS:%=$(FLOW_HOOKS)/%.tcl)) \
                 constraints/port_reference.tcl constraints/eq_tile_reference.tcl
TILE_WORDS     = $(PNR_VERSION) threads=$(THREADS)
TILE_CORNERS   = ss tt ff
TILE_MODES     = func shift

# $(call tile_run,SCRIPT,LOG,ENVIRONMENT)
tile_run = @echo "eq_tile: $(2)"; mkdir -p $(TILE_BUILD)/logs; \
           BUILD_DIR=$(TILE_BUILD) $(3) $(call pnr_run,$(1),$(TILE_BUILD)/logs/$(2).log) \
           || { tail -20 $(TILE_BUILD)/logs/$(2).log; exit 1; }

# $(call tile_stage,STAGE,INPUT,SCRIPT,LOG)
# A stage with a stamp of its input database, script, settings and
# functional constraints
define tile_stage
$(TILE_BUILD)/stamps/$(1): $(TILE_BUILD)/$(2).odb FORCE
	$$(call stamp,$$< $(3) $$(TILE_SETUP) $$(TILE_FUNC_SDC),$$(TILE_WORDS))

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/stamps/$(1)
	$$(call tile_run,$(3),$(4))

$(TILE_BUILD)/$(1).def: $(TILE_BUILD)/$(1).odb ;
endef

upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-report \
        tile-views tile-picture tile-check tile-check-fault tile-early tile-clock \
        tile-route tile-gds tile-signoff tile-results tile-equiv tile-ci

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

$(eval $(call tile_stage,3_3_place,2_3_scan,flow/eq_tile/place.tcl,3_place))

TILE_PLACED_REPORTS = $(TILE_BUILD)/reports/3_place_func_ss.txt $(TILE_BUILD)/reports/3_place_shift_ss.txt
tile-report: $(TILE_PLACED_REPORTS)

$(TILE_BUILD)/stamps/report: $(TILE_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< constraints/eq_tile_reference_corners.tcl flow/eq_tile/report.tcl $(TILE_SETUP) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC),$(TILE_WORDS))

$(TILE_BUILD)/reports/3_place_%_ss.txt: $(TILE_BUILD)/stamps/report
	$(call tile_run,flow/eq_tile/report.tcl,3_place_$*_report,MODE=$* STAGE=3_3_place CLOCK_TREE=0 REPORT=3_place_$*_ss)

# ================================================================
# Clock tree
# ================================================================

TILE_CLOCK_REPORTS = $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/reports/4_2_cts_repair_clock_$(corner).txt)
tile-clock: $(TILE_BUILD)/reports/4_cts_func_ss.txt $(TILE_BUILD)/reports/4_cts_shift_ss.txt $(TILE_CLOCK_REPORTS)

$(eval $(call tile_stage,4_2_cts_repair,3_3_place,flow/eq_tile/clock.tcl,4_cts))

$(TILE_BUILD)/stamps/clock_report: $(TILE_BUILD)/4_2_cts_repair.odb FORCE
	$(call stamp,$< constraints/eq_tile_reference_corners.tcl flow/eq_tile/report.tcl flow/eq_tile/clock_report.tcl $(TILE_SETUP) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC),$(TILE_WORDS))

$(TILE_BUILD)/reports/4_cts_%_ss.txt: $(TILE_BUILD)/stamps/clock_report
	$(call tile_run,flow/eq_tile/report.tcl,4_cts_$*_report,MODE=$* STAGE=4_2_cts_repair CLOCK_TREE=1 REPORT=4_cts_$*_ss)

$(TILE_BUILD)/reports/4_2_cts_repair_clock_%.txt: $(TILE_BUILD)/stamps/clock_report
	$(call tile_run,flow/eq_tile/clock_report.tcl,4_cts_clock_$*,CORNER=$(call upper,$*) STAGE=4_2_cts_repair)

# ================================================================
# Routing, fill and ECO
# ================================================================

tile-route: tile-results

$(eval $(call tile_stage,5_1_grt,4_2_cts_repair,flow/eq_tile/global_route.tcl,5_1_grt))
$(eval $(call tile_stage,5_2_route,5_1_grt,flow/eq_tile/route.tcl,5_2_route))
$(eval $(call tile_stage,5_3_fill,5_2_route,flow/eq_tile/fill.tcl,5_3_fill))
$(eval $(call tile_stage,6_1_eco,5_3_fill,flow/eq_tile/eco.tcl,6_1_eco))
$(eval $(call tile_stage,6_final,6_1_eco,flow/eq_tile/final.tcl,6_final))

$(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/reports/6_final_drc.txt \
    $(TILE_BUILD)/reports/6_final_cells.txt: $(TILE_BUILD)/6_final.odb ;

# ================================================================
# Final timing and clock reports
# ================================================================

TILE_FINAL_TIMING = $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_CORNERS),\
                        $(TILE_BUILD)/reports/6_final_timing_$(mode)_$(corner).txt))
TILE_FINAL_CLOCK  = $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/reports/6_final_clock_$(corner).txt)

$(TILE_BUILD)/stamps/final_report: $(TILE_BUILD)/6_final.odb FORCE
	$(call stamp,$< constraints/eq_tile_reference_corners.tcl flow/eq_tile/report.tcl flow/eq_tile/clock_report.tcl $(TILE_SETUP) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC),$(TILE_WORDS))

$(TILE_BUILD)/reports/6_final_timing_%.txt: $(TILE_BUILD)/stamps/final_report
	$(call tile_run,flow/eq_tile/report.tcl,6_final_timing_$*,\
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call upper,$(word 2,$(subst _, ,$*))) \
	    STAGE=6_final CLOCK_TREE=1 REPORT=6_final_timing_$*)

$(TILE_BUILD)/reports/6_final_clock_%.txt: $(TILE_BUILD)/stamps/final_report
	$(call tile_run,flow/eq_tile/clock_report.tcl,6_final_clock_$*,CORNER=$(call upper,$*) STAGE=6_final)

# Router violations and negative slack fail unless signoff/pending
# lists them
tile-results: $(TILE_FINAL_TIMING) $(TILE_FINAL_CLOCK) $(TILE_BUILD)/reports/6_final_drc.txt
	@python3 flow/lib/check_results.py --design eq_tile --pending signoff/pending \
	    --drc $(TILE_BUILD)/reports/6_final_drc.txt $(TILE_FINAL_TIMING)

# ================================================================
# GDS and views for the top
# ================================================================

tile-gds: $(TILE_BUILD)/6_final.gds

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def flow/lib/stream_gds.py
	@echo "eq_tile: 6_final.gds"
	@klayout -zz -r flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$(@:.gds=.new.gds) \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd cell_gds="$(CELL_GDS)" > $(TILE_BUILD)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/6_final_gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@

TILE_VIEWS = $(TILE_BUILD)/views/eq_tile.lef $(TILE_BUILD)/views/eq_tile.gds \
             $(foreach corner,SS TT FF,$(TILE_BUILD)/views/eq_tile_$(corner).lib)
tile-views: $(TILE_VIEWS)

$(TILE_BUILD)/stamps/views: $(TILE_BUILD)/6_final.odb FORCE
	$(call stamp,$< constraints/eq_tile_reference_corners.tcl flow/eq_tile/views.tcl flow/eq_tile/abstract_pins.py flow/eq_tile/abstract_cuts.py $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

# The abstract keeps shapes as drawn within 2 um of the outline, the
# tile's own metal on a signal pin joins the pin, and the tile's via
# cuts in that band become blockages
TILE_ABSTRACT_BAND = 2.0
$(TILE_BUILD)/views/eq_tile.lef: $(TILE_BUILD)/stamps/views
	$(call tile_run,flow/eq_tile/views.tcl,views_lef,CORNER=LEF STAGE=6_final)
	@python3 flow/eq_tile/abstract_pins.py $@ $(TILE_ABSTRACT_BAND)
	@klayout -zz -r flow/eq_tile/abstract_cuts.py -rd lef_file=$@ -rd def_file=$(TILE_BUILD)/6_final.def \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd band=$(TILE_ABSTRACT_BAND) > $(TILE_BUILD)/logs/views_cuts.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/views_cuts.log; exit 1; }
	@grep "^abstract_cuts:" $(TILE_BUILD)/logs/views_cuts.log

# One run a corner, so that each view keeps its own clock-to-output
$(TILE_BUILD)/views/eq_tile_%.lib: $(TILE_BUILD)/stamps/views
	$(call tile_run,flow/eq_tile/views.tcl,views_$*,CORNER=$* STAGE=6_final)

$(TILE_BUILD)/views/eq_tile.gds: $(TILE_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ================================================================
# Picture and checks
# ================================================================

tile-picture: $(TILE_BUILD)/eq_tile_routed.png

# Module groups of the picture, with their legend
TILE_PICTURE_GROUPS = u_fir:FIR_bank u_tap_bank:tap_bank u_gradient:gradient \
                      u_back_rotate:back_rotation u_rotate,u_phase_table:rotation \
                      u_window,u_exchange:window,_exchange \
                      u_phase_loop,u_decide,u_prbs,u_control:phase_loop,_slicer

$(TILE_BUILD)/eq_tile_routed.png: $(TILE_BUILD)/6_final.def flow/lib/picture.py
	@echo "eq_tile: picture"
	@klayout -zz -r flow/lib/picture.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd png_file=$@ -rd groups="$(TILE_PICTURE_GROUPS)" > $(TILE_BUILD)/logs/picture.log 2>&1 \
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

tile-early: $(TILE_BUILD)/3_3_place.def
	signoff run signoff/eq_tile.toml -j $(THREADS) --early $< --out $(TILE_BUILD)/signoff_early

# ================================================================
# Equivalence of the final netlist with the RTL
# ================================================================

tile-equiv: $(TILE_BUILD)/6_final.v
	@echo "eq_tile: equivalence"
	@$(call equiv_run,eq_tile,$(TILE_RTL),$<,$(TILE_BUILD)/equiv,scan_out,scan_en,clk)

# ================================================================
# Sign-off and integration
# ================================================================

TILE_SIGNOFF_FILES = $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds

# The macro's sign-off reads the tile's verdict from this run's report
# (signoff/eq_top.toml, [[macro]]), so the tile's whole run always
# writes to eq_tile_record. TILE_SIGNOFF_RECORD=1 renews its rows in
# runs/signoff.csv.
TILE_SIGNOFF_RECORD ?=
tile-signoff: $(TILE_SIGNOFF_FILES)
	signoff run signoff/eq_tile.toml -j $(SIGNOFF_JOBS) $(if $(TILE_SIGNOFF_RECORD),--record) \
	    --out $(BUILD)/signoff_runs/eq_tile_record

# Full-size flow through detailed routing with its rule and slack
# check, and the final netlist proved against the RTL
tile-ci: tile-results tile-equiv

ci: tile-ci
