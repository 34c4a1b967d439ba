# ----------------------------------------------------------------
# eq_top.mk
# Macro flow from synthesis to placement and clock trees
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
                flow/lib/asap7.tcl flow/lib/asap7.mk $(wildcard $(FLOW_HOOKS)/*.tcl)
TOP_WORDS     = $(PNR_VERSION) threads=$(THREADS)

# ================================================================
# Macro views
# ================================================================

# Tile views from its own flow; the SRAMs have typical views only,
# which serve every corner under the SDC's derate.
TOP_TILE_VIEWS ?= $(TILE_BUILD)/views
TOP_TILE_LEF    = $(TOP_TILE_VIEWS)/eq_tile.lef
top_tile_lib    = $(TOP_TILE_VIEWS)/eq_tile_$(1).lib

TOP_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_SRAM_LIBS = $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

TOP_MACRO_LEFS = $(TOP_TILE_LEF) $(TOP_SRAM_LEFS)
top_macro_libs = $(call top_tile_lib,$(1)) $(TOP_SRAM_LIBS)

TOP_VIEWS = $(TOP_MACRO_LEFS) $(foreach corner,SS TT FF,$(call top_macro_libs,$(corner)))

# Every step of the macro sees the kit's cells and the macros' views.
# $(call top_run,SCRIPT,LOG,ENVIRONMENT)
top_run = @echo "eq_top: $(2)"; mkdir -p $(TOP_BUILD)/logs; \
          BUILD_DIR=$(TOP_BUILD) MACRO_LEFS='$(TOP_MACRO_LEFS)' \
          LIBS_SS='$(LIBS_SS) $(call top_macro_libs,SS)' \
          LIBS_TT='$(LIBS_TT) $(call top_macro_libs,TT)' \
          LIBS_FF='$(LIBS_FF) $(call top_macro_libs,FF)' \
          $(3) $(call pnr_run,$(1),$(TOP_BUILD)/logs/$(2).log) \
          || { tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1; }

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-report top-picture top-early \
        top-clock

all: top

top: top-report top-picture

# ================================================================
# Synthesis
# ================================================================

top-synth: $(TOP_BUILD)/1_synth.v

# Synthesis reads the macros' slow views after the kit's. The values
# are private, so the tile's own steps keep the kit's alone.
$(TOP_BUILD)/1_synth.v: private LIBS_SS += $(call top_macro_libs,SS)
$(TOP_BUILD)/1_synth.v: private CELL_LEFS += $(TOP_MACRO_LEFS)

$(TOP_BUILD)/stamps/synth: $(call top_tile_lib,SS) FORCE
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

$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/2_3_scan.odb FORCE
	$(call stamp,$< flow/eq_top/place.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_VIEWS),$(TOP_WORDS))

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/stamps/place
	$(call top_run,flow/eq_top/place.tcl,3_place)

TOP_PLACED_REPORTS = $(TOP_BUILD)/reports/3_place_func_ss.txt $(TOP_BUILD)/reports/3_place_shift_ss.txt
top-report: $(TOP_PLACED_REPORTS)

$(TOP_BUILD)/stamps/report: $(TOP_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< flow/eq_top/report.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS),$(TOP_WORDS))

$(TOP_BUILD)/reports/3_place_%_ss.txt: $(TOP_BUILD)/stamps/report
	$(call top_run,flow/eq_top/report.tcl,3_place_$*_report,MODE=$* STAGE=3_3_place CLOCK_TREE=0 REPORT=3_place_$*_ss)

# ================================================================
# Clock trees, a first version
# ================================================================

top-clock: $(TOP_BUILD)/reports/4_cts_func_ss.txt $(TOP_BUILD)/reports/4_cts_shift_ss.txt

$(TOP_BUILD)/stamps/clock: $(TOP_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< flow/eq_top/clock.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_VIEWS),$(TOP_WORDS))

$(TOP_BUILD)/4_2_cts_repair.odb: $(TOP_BUILD)/stamps/clock
	$(call top_run,flow/eq_top/clock.tcl,4_cts)

$(TOP_BUILD)/stamps/clock_report: $(TOP_BUILD)/4_2_cts_repair.odb FORCE
	$(call stamp,$< flow/eq_top/report.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS),$(TOP_WORDS))

$(TOP_BUILD)/reports/4_cts_%_ss.txt: $(TOP_BUILD)/stamps/clock_report
	$(call top_run,flow/eq_top/report.tcl,4_cts_$*_report,MODE=$* STAGE=4_2_cts_repair CLOCK_TREE=1 REPORT=4_cts_$*_ss)

# ================================================================
# Picture and early sign-off
# ================================================================

top-picture: $(TOP_BUILD)/eq_top_placed.png

$(TOP_BUILD)/eq_top_placed.png: $(TOP_BUILD)/3_3_place.odb flow/eq_top/picture.tcl
	@echo "eq_top: picture"; QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/3_3_place.def PICTURE=$@ \
	    CELL_LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS)' \
	    openroad -no_init -no_splash -exit flow/eq_top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

top-early: $(TOP_BUILD)/3_3_place.odb
	signoff run signoff/eq_top.toml --early $(TOP_BUILD)/3_3_place.def --out $(TOP_BUILD)/signoff_early
