# ----------------------------------------------------------------
# eq_top.mk
# Macro flow from synthesis to GDS, views and sign-off
# ----------------------------------------------------------------

TOP_BUILD = $(BUILD)/eq_top

# The tile is a hardened block here, so its RTL stays out of
# synthesis and its views stand in for it.
TILE_ONLY_RTL = rtl/eq_tile.sv $(wildcard rtl/tile_*.sv)
TOP_ALL_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_RTL      ?= $(filter-out $(TILE_ONLY_RTL),$(TOP_ALL_RTL))
TOP_INC      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

TOP_FUNC_SDC  = constraints/eq_top_func.sdc
TOP_SHIFT_SDC = constraints/eq_top_shift.sdc
TOP_SETUP     = flow/eq_top/setup.tcl flow/eq_top/top.tcl flow/lib/flow.tcl flow/lib/scan.tcl \
                flow/lib/asap7.tcl flow/lib/asap7.mk $(wildcard $(FLOW_HOOKS)/*.tcl) \
                constraints/port_reference.tcl constraints/eq_top_reference.tcl
TOP_WORDS     = $(PNR_VERSION) threads=$(THREADS)
TOP_CORNERS   = ss tt ff
TOP_MODES     = func shift

top_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# ================================================================
# Macro views
# ================================================================

# Tile views from its own flow; the SRAMs have typical views only,
# which serve every corner under the SDC's derate.
TOP_TILE_VIEWS ?= $(TILE_BUILD)/views
TOP_TILE_LEF    = $(TOP_TILE_VIEWS)/eq_tile.lef
TOP_TILE_GDS    = $(TOP_TILE_VIEWS)/eq_tile.gds
top_tile_lib    = $(TOP_TILE_VIEWS)/eq_tile_$(1).lib

TOP_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_SRAM_LIBS = $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

TOP_MACRO_LEFS = $(TOP_TILE_LEF) $(TOP_SRAM_LEFS)
top_macro_libs = $(call top_tile_lib,$(1)) $(TOP_SRAM_LIBS)

TOP_VIEWS = $(TOP_MACRO_LEFS) $(foreach corner,SS TT FF,$(call top_macro_libs,$(corner)))

# Layer map and cell layouts for the GDS
TOP_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Every step of the macro sees the kit's cells and the macros' views.
# $(call top_run,SCRIPT,LOG,ENVIRONMENT)
top_run = @echo "eq_top: $(2)"; mkdir -p $(TOP_BUILD)/logs; \
          BUILD_DIR=$(TOP_BUILD) MACRO_LEFS='$(TOP_MACRO_LEFS)' \
          LIBS_SS='$(LIBS_SS) $(call top_macro_libs,SS)' \
          LIBS_TT='$(LIBS_TT) $(call top_macro_libs,TT)' \
          LIBS_FF='$(LIBS_FF) $(call top_macro_libs,FF)' \
          $(3) $(call pnr_run,$(1),$(TOP_BUILD)/logs/$(2).log) \
          || { tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1; }

# $(call top_stage,STAGE,INPUT,SCRIPT,LOG)
# A layout stage with a stamp of its input database, script, settings,
# constraints and the macros' views
define top_stage
$(TOP_BUILD)/stamps/$(1): $(TOP_BUILD)/$(2).odb FORCE
	$$(call stamp,$$< $(3) $$(TOP_SETUP) $$(TOP_FUNC_SDC) $$(TOP_VIEWS),$$(TOP_WORDS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1)
	$$(call top_run,$(3),$(4))

$(TOP_BUILD)/$(1).def: $(TOP_BUILD)/$(1).odb ;
endef

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-report top-picture top-early \
        top-clock top-route top-results top-gds top-views top-flat top-signoff top-equiv top-ci \
        check-abstract-supply-bad

all: top

top: top-report top-clock top-picture

# ================================================================
# Synthesis
# ================================================================

top-synth: $(TOP_BUILD)/1_synth.v

# Synthesis reads the macros' slow views after the kit's. The values
# are private, so the tile's own steps keep the kit's alone.
$(TOP_BUILD)/1_synth.v: private LIBS_SS += $(call top_macro_libs,SS)
$(TOP_BUILD)/1_synth.v: private CELL_LEFS += $(TOP_MACRO_LEFS)

# Synthesis reads the tile's slow view and its abstract, and every
# later stage all of its views, so the first step brings them all
$(TOP_BUILD)/stamps/synth: $(TOP_TILE_LEF) $(foreach corner,SS TT FF,$(call top_tile_lib,$(corner))) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) $(call top_macro_libs,SS),$(call synth_words,eq_top) $(TOP_INC) $(LIBS_SS) $(TOP_MACRO_LEFS) $(SYNTH_DONT_USE))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@echo "eq_top: 1_synth"; mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports; \
	$(call synth_run,eq_top,$(TOP_RTL),$(TOP_INC),$(TOP_FUNC_SDC),$@,$(TOP_BUILD)/reports,$(TOP_BUILD)/logs/1_synth.log) \
	    || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }

# ================================================================
# Floorplan, power grid and scan swap
# ================================================================

top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn:       $(TOP_BUILD)/2_2_pdn.odb
top-scan:      $(TOP_BUILD)/2_3_scan.odb

$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(TOP_TILE_LEF) flow/eq_top/floorplan.tcl $(TOP_SETUP) $(TOP_FUNC_SDC),$(TOP_WORDS))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_run,flow/eq_top/floorplan.tcl,2_1_floorplan)

$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/eq_top/pdn.tcl $(TOP_SETUP),$(TOP_WORDS))

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call top_run,flow/eq_top/pdn.tcl,2_2_pdn)

$(TOP_BUILD)/stamps/scan: $(TOP_BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/eq_top/scan.tcl $(TOP_SETUP),$(TOP_WORDS))

$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/stamps/scan
	$(call top_run,flow/eq_top/scan.tcl,2_3_scan)

# ================================================================
# Placement and its timing
# ================================================================

top-place: $(TOP_BUILD)/3_3_place.odb

$(eval $(call top_stage,3_3_place,2_3_scan,flow/eq_top/place.tcl,3_place))

TOP_PLACED_REPORTS = $(TOP_BUILD)/reports/3_place_func_ss.txt $(TOP_BUILD)/reports/3_place_shift_ss.txt
top-report: $(TOP_PLACED_REPORTS)

$(TOP_BUILD)/stamps/report: $(TOP_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< constraints/eq_top_reference_corners.tcl flow/eq_top/report.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS),$(TOP_WORDS))

$(TOP_BUILD)/reports/3_place_%_ss.txt: $(TOP_BUILD)/stamps/report
	$(call top_run,flow/eq_top/report.tcl,3_place_$*_report,MODE=$* STAGE=3_3_place CLOCK_TREE=0 REPORT=3_place_$*_ss)

# ================================================================
# Clock trunk, H-tree and register trees
# ================================================================

$(eval $(call top_stage,4_1_cts,3_3_place,flow/eq_top/clock.tcl,4_1_cts))
$(eval $(call top_stage,4_2_cts_repair,4_1_cts,flow/eq_top/clock_repair.tcl,4_2_cts_repair))

TOP_CTS_CLOCK = $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/4_cts_clock_$(corner).txt)
top-clock: $(TOP_BUILD)/reports/4_cts_func_ss.txt $(TOP_BUILD)/reports/4_cts_shift_ss.txt \
           $(TOP_BUILD)/reports/4_cts_clock_latency.txt

$(TOP_BUILD)/stamps/clock_report: $(TOP_BUILD)/4_2_cts_repair.odb FORCE
	$(call stamp,$< constraints/eq_top_reference_corners.tcl flow/eq_top/report.tcl flow/eq_top/clock_report.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS),$(TOP_WORDS))

$(TOP_BUILD)/reports/4_cts_%_ss.txt: $(TOP_BUILD)/stamps/clock_report
	$(call top_run,flow/eq_top/report.tcl,4_cts_$*_report,MODE=$* STAGE=4_2_cts_repair CLOCK_TREE=1 REPORT=4_cts_$*_ss)

$(TOP_BUILD)/reports/4_cts_clock_%.txt: $(TOP_BUILD)/stamps/clock_report
	$(call top_run,flow/eq_top/clock_report.tcl,4_cts_clock_$*,CORNER=$(call top_upper,$*) STAGE=4_2_cts_repair ROUTED=0 PREFIX=4_cts)

$(TOP_BUILD)/reports/4_cts_clock_latency.txt: $(TOP_CTS_CLOCK)
	$(call top_run,flow/eq_top/clock_report.tcl,4_cts_clock_latency,CORNER=ALL PREFIX=4_cts)

# ================================================================
# Routing, fill, ECO and the finished macro
# ================================================================

top-route: top-results

$(eval $(call top_stage,5_1_grt,4_2_cts_repair,flow/eq_top/global_route.tcl,5_1_grt))
$(eval $(call top_stage,5_2_route,5_1_grt,flow/eq_top/route.tcl,5_2_route))
$(eval $(call top_stage,5_3_fill,5_2_route,flow/eq_top/fill.tcl,5_3_fill))
$(eval $(call top_stage,6_1_eco,5_3_fill,flow/eq_top/eco.tcl,6_1_eco))
$(eval $(call top_stage,6_final,6_1_eco,flow/eq_top/final.tcl,6_final))

$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/reports/6_final_drc.txt \
    $(TOP_BUILD)/reports/6_final_cells.txt: $(TOP_BUILD)/6_final.odb ;

TOP_FINAL_TIMING = $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),\
                       $(TOP_BUILD)/reports/6_final_timing_$(mode)_$(corner).txt))
TOP_FINAL_CLOCK  = $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/6_final_clock_$(corner).txt)

$(TOP_BUILD)/stamps/final_report: $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$< constraints/eq_top_reference_corners.tcl flow/eq_top/report.tcl flow/eq_top/clock_report.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS),$(TOP_WORDS))

$(TOP_BUILD)/reports/6_final_timing_%.txt: $(TOP_BUILD)/stamps/final_report
	$(call top_run,flow/eq_top/report.tcl,6_final_timing_$*,\
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call top_upper,$(word 2,$(subst _, ,$*))) \
	    STAGE=6_final CLOCK_TREE=1 ROUTED=1 REPORT=6_final_timing_$*)

$(TOP_BUILD)/reports/6_final_clock_%.txt: $(TOP_BUILD)/stamps/final_report
	$(call top_run,flow/eq_top/clock_report.tcl,6_final_clock_$*,CORNER=$(call top_upper,$*) STAGE=6_final ROUTED=1 PREFIX=6_final)

$(TOP_BUILD)/reports/6_final_clock_latency.txt: $(TOP_FINAL_CLOCK)
	$(call top_run,flow/eq_top/clock_report.tcl,6_final_clock_latency,CORNER=ALL PREFIX=6_final)

# Router violations and negative slack fail unless signoff/pending
# lists them. The flow's own figures go by the name eq_top_flow, apart
# from sign-off's, since the two timers pick different reference pins.
top-results: $(TOP_FINAL_TIMING) $(TOP_BUILD)/reports/6_final_clock_latency.txt $(TOP_BUILD)/reports/6_final_drc.txt
	@python3 flow/lib/check_results.py --design eq_top_flow --pending signoff/pending \
	    --drc $(TOP_BUILD)/reports/6_final_drc.txt $(TOP_FINAL_TIMING)

# ================================================================
# GDS and views for the chip
# ================================================================

top-gds: $(TOP_BUILD)/6_final.gds

# The SRAMs have no layout in the kit and stay black boxes
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_TILE_GDS) flow/eq_top/stream_gds.py
	@echo "eq_top: 6_final.gds"
	@klayout -zz -r flow/eq_top/stream_gds.py -rd def_file=$< -rd gds_file=$(@:.gds=.new.gds) \
	    -rd tech_file=$(TOP_LAYER_MAP) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	    -rd layouts="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" -rd black_boxes="fakeram_* fakeregfile_*" \
	    > $(TOP_BUILD)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/6_final_gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@

TOP_VIEW_FILES = $(TOP_BUILD)/views/eq_top.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/views/eq_top_$(corner).lib)
top-views: $(TOP_VIEW_FILES)

$(TOP_BUILD)/stamps/views: $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$< constraints/eq_top_reference_corners.tcl flow/eq_top/views.tcl flow/eq_top/abstract_supply.py $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_VIEWS),$(TOP_WORDS))

# The abstract writer gives the supply ports on M9 only, so the M8
# straps of the routed DEF are added to VDD and VSS. A failed step
# removes the abstract, which would otherwise pass for up to date.
$(TOP_BUILD)/views/eq_top.lef: $(TOP_BUILD)/stamps/views
	$(call top_run,flow/eq_top/views.tcl,views_lef,CORNER=LEF STAGE=6_final)
	@python3 flow/eq_top/abstract_supply.py $@ $(TOP_BUILD)/6_final.def || { rm -f $@; exit 1; }

# One session a corner, so that each view keeps its own clock-to-output
$(TOP_BUILD)/views/eq_top_%.lib: $(TOP_BUILD)/stamps/views
	$(call top_run,flow/eq_top/views.tcl,views_$*,CORNER=$* STAGE=6_final)

# The supply step must reject a DEF whose VDD has no M8 stripe and an
# abstract without PIN VDD, each for its own reason.
TOP_ABSTRACT_BAD = $(TOP_BUILD)/abstract_bad

# $(call abstract_must_fail,CASE,LEF,DEF,FINDING)
abstract_must_fail = if python3 flow/eq_top/abstract_supply.py $(2) $(3) > $(TOP_ABSTRACT_BAD)/$(1).log 2>&1; then \
                         echo "abstract_supply: $(1) was not rejected"; exit 1; fi; \
                     cat $(TOP_ABSTRACT_BAD)/$(1).log; \
                     grep -qF '$(4)' $(TOP_ABSTRACT_BAD)/$(1).log \
                         || { echo "abstract_supply: $(1) was rejected for another reason"; exit 1; }

check-abstract-supply-bad: $(TOP_BUILD)/views/eq_top.lef $(TOP_BUILD)/6_final.def
	@mkdir -p $(TOP_ABSTRACT_BAD)
	@cp $(TOP_BUILD)/views/eq_top.lef $(TOP_ABSTRACT_BAD)/eq_top.lef
	@awk '/^SPECIALNETS/ {special = 1} /^END SPECIALNETS/ {special = 0} special && /^ *- / {net = $$2} \
	    !(special && net == "VDD" && /^ *NEW M8 [0-9]+ \+ SHAPE STRIPE \( [-0-9]+ [-0-9]+ \) \( [-0-9]+ [-0-9]+ \) *$$/)' \
	    $(TOP_BUILD)/6_final.def > $(TOP_ABSTRACT_BAD)/no_vdd_straps.def
	@if cmp -s $(TOP_BUILD)/6_final.def $(TOP_ABSTRACT_BAD)/no_vdd_straps.def; then \
	    echo "abstract_supply: no M8 stripe of VDD found in $(TOP_BUILD)/6_final.def"; exit 1; fi
	@$(call abstract_must_fail,no_vdd_straps,$(TOP_ABSTRACT_BAD)/eq_top.lef,$(TOP_ABSTRACT_BAD)/no_vdd_straps.def,has no M8 stripe on VDD)
	@awk '/^  PIN VDD$$/ {skip = 1} !skip; /^  END VDD$$/ {skip = 0}' $(TOP_BUILD)/views/eq_top.lef \
	    > $(TOP_ABSTRACT_BAD)/no_vdd_pin.lef
	@$(call abstract_must_fail,no_vdd_pin,$(TOP_ABSTRACT_BAD)/no_vdd_pin.lef,$(TOP_BUILD)/6_final.def,has no PIN VDD)
	@echo "abstract_supply: bad inputs rejected as expected"

# ================================================================
# Flat timing across both levels
# ================================================================

# The tiles' routed netlist and parasitics from the tile's flow
TOP_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
TOP_TILE_SPEF    ?= $(TILE_BUILD)/6_final.spef

TOP_FLAT_CASES = $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(mode)_$(corner))) pair_ss pair_ff
top-flat: $(TOP_BUILD)/reports/flat_summary.txt

$(TOP_BUILD)/stamps/flat: $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef FORCE
	$(call stamp,$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_TILE_NETLIST) $(TOP_TILE_SPEF) \
	    flow/eq_top/flat.tcl constraints/eq_top_reference_corners.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(TOP_WORDS))

$(TOP_BUILD)/reports/flat_%.txt: $(TOP_BUILD)/stamps/flat
	$(call top_run,flow/eq_top/flat.tcl,flat_$*,FLAT_CASE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(call top_upper,$(word 2,$(subst _, ,$*))) TILE_NETLIST=$(TOP_TILE_NETLIST) TILE_SPEF=$(TOP_TILE_SPEF))

$(TOP_BUILD)/reports/flat_summary.txt: $(foreach case,$(TOP_FLAT_CASES),$(TOP_BUILD)/reports/flat_$(case).txt)
	$(call top_run,flow/eq_top/flat.tcl,flat_summary,FLAT_CASE=summary CORNER=SS)

# ================================================================
# Pictures
# ================================================================

top-picture: $(TOP_BUILD)/eq_top_routed.png

$(TOP_BUILD)/eq_top_placed.png: $(TOP_BUILD)/3_3_place.def flow/eq_top/picture.tcl
	@echo "eq_top: placed picture"; QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ ROUTED=0 \
	    CELL_LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS)' \
	    openroad -no_init -no_splash -exit flow/eq_top/picture.tcl > $(TOP_BUILD)/logs/picture_placed.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture_placed.log; exit 1; }

$(TOP_BUILD)/eq_top_routed.png: $(TOP_BUILD)/6_final.def flow/eq_top/picture.tcl
	@echo "eq_top: routed picture"; QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ ROUTED=1 \
	    CELL_LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS)' \
	    openroad -no_init -no_splash -exit flow/eq_top/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }

# ================================================================
# Sign-off
# ================================================================

top-early: $(TOP_BUILD)/3_3_place.def
	signoff run signoff/eq_top.toml --early $(TOP_BUILD)/3_3_place.def --out $(TOP_BUILD)/signoff_early

# A whole run takes tens of GB, so only one runs on the machine at a
# time. TOP_SIGNOFF_ONLY limits it to some groups, TOP_SIGNOFF_RUN
# names its folder, and TOP_SIGNOFF_RECORD=1 renews the run's row in
# runs/signoff.csv.
TOP_SIGNOFF_RUN    ?= eq_top_full
TOP_SIGNOFF_ONLY   ?=
TOP_SIGNOFF_RECORD ?=
top-signoff: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def $(TOP_BUILD)/1_synth.v
	signoff run signoff/eq_top.toml -j $(SIGNOFF_JOBS) $(if $(TOP_SIGNOFF_ONLY),--only $(TOP_SIGNOFF_ONLY)) \
	    $(if $(TOP_SIGNOFF_RECORD),--record) --out $(BUILD)/signoff_runs/$(TOP_SIGNOFF_RUN)

# ================================================================
# Equivalence of the final netlist with the RTL
# ================================================================

# The tiles and memories are compared at their pins. The top's own
# scan chains are stitched in the layout, so the scan outputs are left
# out of the proof.
top-equiv: private LIBS_SS += $(call top_macro_libs,SS)
top-equiv: $(TOP_BUILD)/6_final.v
	@echo "eq_top: equivalence"
	@$(call equiv_run,eq_top,$(TOP_RTL),$<,$(TOP_BUILD)/equiv,scan_out,scan_en,clk aclk)

# ================================================================
# Integration
# ================================================================

# The macro at full size through detailed routing, its results held
# to signoff/pending, its final netlist proved against the RTL, and
# the early sign-off of the placed macro
top-ci: top-results top-equiv top-early

# ================================================================
# Supply drop estimate
# ================================================================

# Static drop of a placed or routed stage, fed at the bumps that the
# sign-off configuration lists, with the instance powers of a sign-off
# run. TOP_IR_STAGE names the stage and TOP_IR_POWER the power table.
# The open tool runs it, because the router's own solver read the
# ground net some 10 mV better than sign-off on the same layout.
TOP_IR_STAGE  ?= 6_final
TOP_IR_POWER  ?= $(BUILD)/signoff_runs/$(TOP_SIGNOFF_RUN)/power/instances.tsv
TOP_IR_CONFIG  = signoff/eq_top.toml signoff/eq_top.limits.toml
TOP_IR_REPORT  = $(TOP_BUILD)/reports/ir_estimate_$(TOP_IR_STAGE).txt

.PHONY: top-ir
top-ir: $(TOP_IR_REPORT)

# Explicit rules, so that a missing power table stops make instead of
# leaving an older report in place
$(TOP_BUILD)/stamps/ir_estimate_$(TOP_IR_STAGE): $(TOP_BUILD)/$(TOP_IR_STAGE).def $(TOP_IR_POWER) FORCE
	$(call stamp,$(TOP_BUILD)/$(TOP_IR_STAGE).def $(TOP_IR_POWER) $(TOP_IR_CONFIG) flow/eq_top/ir_estimate.tcl $(TOP_SETUP),$(TOP_IR_POWER))

$(TOP_IR_REPORT): $(TOP_BUILD)/stamps/ir_estimate_$(TOP_IR_STAGE)
	@echo "eq_top: supply drop of $(TOP_IR_STAGE)"; mkdir -p $(TOP_BUILD)/logs $(@D); \
	    MACRO_LEFS='$(TOP_MACRO_LEFS)' IR_DEF=$(TOP_BUILD)/$(TOP_IR_STAGE).def IR_POWER=$(TOP_IR_POWER) \
	    IR_CONFIG=$(firstword $(TOP_IR_CONFIG)) IR_REPORT=$@ \
	    openroad -no_init -no_splash -exit flow/eq_top/ir_estimate.tcl > $(TOP_BUILD)/logs/ir_estimate_$(TOP_IR_STAGE).log 2>&1 \
	    || { rm -f $@; tail -20 $(TOP_BUILD)/logs/ir_estimate_$(TOP_IR_STAGE).log; exit 1; }
