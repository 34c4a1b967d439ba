# ----------------------------------------------------------------
# eco.mk
# Release 1.1: phase loop ECO on the routed tile
# ----------------------------------------------------------------

# The release 1.0 RTL, flow and layouts stay as they are and make
# rebuilds them. The RTL and test changes of release 1.1 are patches
# in eco/, applied to a copy of the sources, and the tile's change is
# made by cell edits on its routed database. The macro keeps its 1.0
# layout and takes the edited tile's views.

ECO_PATCHES    = eco/phase_error_test.patch eco/phase_fraction.patch eco/phase_settle_test.patch \
                 eco/freq_fraction.patch
ECO_SOURCES    = rtl tb model tests designs design.json doc
ECO_TREE       = $(BUILD)/eco/tree
ECO_FAULT_TREE = $(BUILD)/eco/fault_tree
ECO_FAULT_1_1_TREE = $(BUILD)/eco/fault_1_1_tree
ECO_TILE       = $(BUILD)/eq_tile_eco
ECO_TOP        = $(BUILD)/eq_top_eco

# $(call eco_tile_run,SCRIPT,LOG,ENVIRONMENT)
eco_tile_run = @echo "eq_tile_eco: $(2)"; mkdir -p $(ECO_TILE)/logs; \
               BUILD_DIR=$(ECO_TILE) $(3) $(call pnr_run,$(1),$(ECO_TILE)/logs/$(2).log) \
               || { tail -20 $(ECO_TILE)/logs/$(2).log; exit 1; }

ECO_TILE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["files"]))')

# Registers whose next state the ECO rebuilds, from the RTL patch
ECO_REGISTERS = u_phase_loop\.(theta_fraction|theta_carry|freq_fraction|freq_carry|fraction_step|coarse_delay|mu_freq_delay)(\[[0-9]+\])?

# Registers whose output the new carries replace at the adders
ECO_SUBSTITUTES = u_phase_loop.freq[5]:u_phase_loop.theta_carry:u_phase_loop\.theta\[[0-9]+\]

# The carry into f takes the place of 1.0's rounding bit, in its flop
ECO_RENAMES = u_phase_loop.freq_carry=u_phase_loop.freq_round

.PHONY: eco-tree eco-fault eco-fault-1-1 eco-fault-1-1-bad eco-function eco-tile eco-tile-results eco-tile-views eco-tile-equiv \
        eco-tile-signoff eco-top eco-top-signoff eco-diff eco-diff-bad eco-checks eco-signoff eco-handoff eco-release

# ================================================================
# Patched sources
# ================================================================

# $(call eco_copy,TREE,PATCHES)
# The copy is made anew whenever a source or a patch changes. The
# model writes the test cases again, because the patches change what
# they expect.
define eco_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(ECO_SOURCES) $(1)/
	@for patch in $(2); do \
	    patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@cd $(1) && python3 model/gen_cases.py > cases.log 2>&1 || { tail -20 $(1)/cases.log; exit 1; }
	@echo "eco: $(notdir $(1)) from $(words $(2)) patches"
endef

ECO_SOURCE_FILES = $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc' | sort)

$(BUILD)/eco/stamps/tree: FORCE
	$(call stamp,$(ECO_SOURCE_FILES) $(ECO_PATCHES),tree)

$(ECO_TREE)/done: $(BUILD)/eco/stamps/tree
	$(call eco_copy,$(ECO_TREE),$(ECO_PATCHES))
	@touch $@

$(ECO_FAULT_TREE)/done: $(BUILD)/eco/stamps/tree
	$(call eco_copy,$(ECO_FAULT_TREE),$(firstword $(ECO_PATCHES)))
	@touch $@

$(ECO_FAULT_1_1_TREE)/done: $(BUILD)/eco/stamps/tree
	$(call eco_copy,$(ECO_FAULT_1_1_TREE),$(wordlist 1,3,$(ECO_PATCHES)))
	@touch $@

eco-tree: $(ECO_TREE)/done

# Design files of the copies, with every path into the copy, for the
# sign-off configurations of release 1.1
$(BUILD)/eco/eq_tile.json: $(ECO_TREE)/done flow/eco_design.py
	python3 flow/eco_design.py $(ECO_TREE)/designs/eq_tile.json $(ECO_TREE) $@

$(BUILD)/eco/eq_top.json: $(ECO_TREE)/done flow/eco_design.py
	python3 flow/eco_design.py $(ECO_TREE)/design.json $(ECO_TREE) $@

$(BUILD)/eco/fault_eq_tile.json: $(ECO_FAULT_TREE)/done flow/eco_design.py
	python3 flow/eco_design.py $(ECO_FAULT_TREE)/designs/eq_tile.json $(ECO_FAULT_TREE) $@

$(BUILD)/eco/fault_1_1_eq_tile.json: $(ECO_FAULT_1_1_TREE)/done flow/eco_design.py
	python3 flow/eco_design.py $(ECO_FAULT_1_1_TREE)/designs/eq_tile.json $(ECO_FAULT_1_1_TREE) $@

# ================================================================
# The fault on release 1.0
# ================================================================

# The settled phase error test on the 1.0 RTL, with the test patch
# alone. It must fail there; this target fails if it passes.
eco-fault: $(BUILD)/eco/fault_eq_tile.json
	@rm -rf $(BUILD)/signoff_runs/eco_fault
	@if signoff run signoff/eq_tile_fault.toml -j $(THREADS) --only bench \
	        --out $(BUILD)/signoff_runs/eco_fault > $(BUILD)/eco/fault.log 2>&1; then \
	    echo "eco: the phase error test passes on the 1.0 RTL, so it shows no fault"; exit 1; fi
	@grep -h "^PHASE" $(BUILD)/signoff_runs/eco_fault/bench/*phase_error*.log || \
	    { echo "eco: the 1.0 run printed no phase error figures"; tail -20 $(BUILD)/eco/fault.log; exit 1; }
	@grep -q "fail run/test=phase_error" $(BUILD)/eco/fault.log && \
	    [ "$$(grep -c 'fail run/' $(BUILD)/eco/fault.log)" -eq 1 ] && \
	    grep -q "mean settled phase error" $(BUILD)/signoff_runs/eco_fault/bench/*phase_error*.log || \
	    { echo "eco: the 1.0 run failed otherwise than on the settled phase error"; grep "fail run/" $(BUILD)/eco/fault.log; exit 1; }
	@echo "eco: the phase error test fails on the 1.0 RTL, and only there, as it must"

# The settled phase error at the lowest and highest mu_freq on the 1.1
# RTL, whose frequency fraction has 6 bits: the phase error run must be
# the only run that fails, and only on the bar of its two cases at
# mu_freq 15
ECO_FAULT_1_1_CASES  = settle_qam16_high settle_qpsk_high
ECO_FAULT_1_1_DESIGN = fault_1_1_eq_tile

eco-fault-1-1: $(BUILD)/eco/$(ECO_FAULT_1_1_DESIGN).json
	@rm -rf $(BUILD)/signoff_runs/eco_fault_1_1
	@if signoff run signoff/eq_tile_fault.toml -D fault=$(ECO_FAULT_1_1_DESIGN) -j $(THREADS) --only bench \
	        --out $(BUILD)/signoff_runs/eco_fault_1_1 > $(BUILD)/eco/fault_1_1.log 2>&1; then \
	    echo "eco: the settled phase error runs pass on the 1.1 RTL, so they show no fault"; exit 1; fi
	@failed="$$(grep -o 'fail run/[^:]*' $(BUILD)/eco/fault_1_1.log | sed 's|fail run/||')"; \
	    if [ "$$(echo "$$failed" | grep -c .)" -ne 1 ] || [ "$${failed%%,*}" != "test=phase_error" ]; then \
	        echo "eco: on the 1.1 RTL the runs that failed were: $$failed"; exit 1; fi
	@log="$$(ls $(BUILD)/signoff_runs/eco_fault_1_1/bench/run.test=phase_error,*.log)"; \
	    cases="$$(grep '^ERROR' $$log | awk '{print $$2}' | sort -u | tr '\n' ' ')"; \
	    if [ "$$cases" != "$(ECO_FAULT_1_1_CASES) " ]; then \
	        echo "eco: on the 1.1 RTL the phase error run failed on the cases: $$cases"; exit 1; fi; \
	    if grep '^ERROR' $$log | grep -vq 'mean settled phase error'; then \
	        echo "eco: the 1.1 run failed otherwise than on the settled phase error"; grep '^ERROR' $$log | head -5; exit 1; fi
	@echo "eco: both cases at mu_freq 15 fail on the 1.1 RTL, and nothing else, as they must"

# The check must fail on the mended RTL, whose runs all pass
eco-fault-1-1-bad: $(BUILD)/eco/eq_tile.json
	@if $(MAKE) --no-print-directory eco-fault-1-1 ECO_FAULT_1_1_DESIGN=eq_tile > $(BUILD)/eco/fault_1_1_bad.log 2>&1; then \
	    echo "eco: the 1.1 fault check passed on the mended RTL"; exit 1; fi
	@grep -q "pass on the 1.1 RTL, so they show no fault" $(BUILD)/eco/fault_1_1_bad.log || \
	    { echo "eco: the 1.1 fault check failed on the mended RTL for another reason"; tail -5 $(BUILD)/eco/fault_1_1_bad.log; exit 1; }
	@echo "eco: the 1.1 fault check rejects the mended RTL, as it must"

# Bench, coverage and mutants of release 1.1
eco-function: $(BUILD)/eco/eq_tile.json $(BUILD)/eco/eq_top.json
	signoff run signoff/eq_tile_eco.toml -j $(THREADS) --only $(SIGNOFF_GROUPS) \
	    --out $(SIGNOFF_RUNS)/eq_tile_eco_function
	signoff run signoff/eq_top_eco.toml -j $(THREADS) --only $(SIGNOFF_GROUPS) \
	    --out $(SIGNOFF_RUNS)/eq_top_eco_function

# ================================================================
# Synthesis of the 1.1 RTL, for the equivalence of the edited tile
# ================================================================

ECO_TILE_RTL = $(addprefix $(ECO_TREE)/,$(ECO_TILE_FILES))

$(ECO_TILE)/stamps/synth: $(ECO_TREE)/done FORCE
	$(call stamp,$(ECO_TILE_RTL) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT),$(call synth_words,eq_tile) $(LIBS_SS) $(SYNTH_DONT_USE))

$(ECO_TILE)/1_synth.v: $(ECO_TILE)/stamps/synth
	@echo "eq_tile_eco: 1_synth"
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	@$(call synth_run,eq_tile,$(ECO_TILE_RTL),,$(TILE_FUNC_SDC),$@,$(ECO_TILE)/reports,$(ECO_TILE)/logs/1_synth.log) \
	    || { tail -20 $(ECO_TILE)/logs/1_synth.log; exit 1; }

# ================================================================
# Cell edits on the routed 1.0 tile
# ================================================================

$(ECO_TILE)/stamps/edits: $(TILE_BUILD)/6_final.v $(ECO_TILE)/1_synth.v FORCE
	$(call stamp,$(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.def $(ECO_TILE)/1_synth.v flow/eq_tile/phase_eco.py flow/eq_tile/band_nets.py,$(ECO_REGISTERS) $(ECO_SUBSTITUTES) $(ECO_RENAMES))

$(ECO_TILE)/phase_eco_edits.tcl: $(ECO_TILE)/stamps/edits
	@mkdir -p $(ECO_TILE)/reports
	@python3 flow/eq_tile/band_nets.py $(TILE_BUILD)/6_final.def $(TILE_ABSTRACT_BAND) $(ECO_TILE)/band_nets.txt
	python3 flow/eq_tile/phase_eco.py --band-nets $(ECO_TILE)/band_nets.txt --routed $(TILE_BUILD)/6_final.v --synthesis $(ECO_TILE)/1_synth.v \
	    --lefs $(CELL_LEFS) --liberty $(LIBS_SS) --registers '$(ECO_REGISTERS)' --substitute $(foreach entry,$(ECO_SUBSTITUTES),'$(entry)') \
	    --rename $(ECO_RENAMES) --twins "$(ECO_TWINS)" \
	    --edits $@ --report $(ECO_TILE)/reports/phase_eco_edits.txt

ECO_TWINS = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# The edited tile stands where the mended tile stands in the 1.0 flow,
# so that the 1.0 final step and views read it unchanged
$(ECO_TILE)/stamps/6_1_eco: $(TILE_BUILD)/6_final.odb $(ECO_TILE)/phase_eco_edits.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TILE_BUILD)/6_final.def flow/eq_tile/band_nets.py flow/eq_tile/band_keepout.py flow/eq_tile/phase_eco.tcl $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

$(ECO_TILE)/6_1_eco.odb: $(ECO_TILE)/stamps/6_1_eco
	@python3 flow/eq_tile/band_nets.py $(TILE_BUILD)/6_final.def $(TILE_ABSTRACT_BAND) $(ECO_TILE)/band_nets.txt
	@klayout -zz -r flow/eq_tile/band_keepout.py -rd def_file=$(TILE_BUILD)/6_final.def \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd band=$(TILE_ABSTRACT_BAND) \
	    -rd layer=M5 -rd output=$(ECO_TILE)/band_keepout.txt > $(ECO_TILE)/logs/band_keepout.log 2>&1 \
	    || { tail -20 $(ECO_TILE)/logs/band_keepout.log; exit 1; }
	@grep "^band_keepout:" $(ECO_TILE)/logs/band_keepout.log
	$(call eco_tile_run,flow/eq_tile/phase_eco.tcl,phase_eco,\
	    ECO_BASE_DB=$(TILE_BUILD)/6_final.odb ECO_EDITS=$(ECO_TILE)/phase_eco_edits.tcl \
	    ECO_BAND_NETS=$(ECO_TILE)/band_nets.txt ECO_BAND_KEEPOUT=$(ECO_TILE)/band_keepout.txt)

# ================================================================
# Finished tile, reports and views, by the 1.0 scripts
# ================================================================

$(ECO_TILE)/stamps/6_final: $(ECO_TILE)/6_1_eco.odb FORCE
	$(call stamp,$< flow/eq_tile/final.tcl $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

$(ECO_TILE)/6_final.odb: $(ECO_TILE)/stamps/6_final
	$(call eco_tile_run,flow/eq_tile/final.tcl,6_final)

$(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.spef \
    $(ECO_TILE)/reports/6_final_drc.txt: $(ECO_TILE)/6_final.odb ;

ECO_TILE_TIMING = $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_CORNERS),\
                      $(ECO_TILE)/reports/6_final_timing_$(mode)_$(corner).txt))
ECO_TILE_CLOCK  = $(foreach corner,$(TILE_CORNERS),$(ECO_TILE)/reports/6_final_clock_$(corner).txt)

$(ECO_TILE)/stamps/final_report: $(ECO_TILE)/6_final.odb FORCE
	$(call stamp,$< constraints/eq_tile_reference_corners.tcl flow/eq_tile/report.tcl flow/eq_tile/clock_report.tcl $(TILE_SETUP) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC),$(TILE_WORDS))

$(ECO_TILE)/reports/6_final_timing_%.txt: $(ECO_TILE)/stamps/final_report
	$(call eco_tile_run,flow/eq_tile/report.tcl,6_final_timing_$*,\
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call upper,$(word 2,$(subst _, ,$*))) \
	    STAGE=6_final CLOCK_TREE=1 REPORT=6_final_timing_$*)

$(ECO_TILE)/reports/6_final_clock_%.txt: $(ECO_TILE)/stamps/final_report
	$(call eco_tile_run,flow/eq_tile/clock_report.tcl,6_final_clock_$*,CORNER=$(call upper,$*) STAGE=6_final)

eco-tile-results: $(ECO_TILE_TIMING) $(ECO_TILE_CLOCK) $(ECO_TILE)/reports/6_final_drc.txt
	@python3 flow/lib/check_results.py --design eq_tile --pending signoff/pending \
	    --drc $(ECO_TILE)/reports/6_final_drc.txt $(ECO_TILE_TIMING)

$(ECO_TILE)/6_final.gds: $(ECO_TILE)/6_final.def flow/lib/stream_gds.py
	@echo "eq_tile_eco: 6_final.gds"
	@klayout -zz -r flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$(@:.gds=.new.gds) \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd cell_gds="$(CELL_GDS)" > $(ECO_TILE)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(ECO_TILE)/logs/6_final_gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@

ECO_TILE_VIEWS = $(ECO_TILE)/views/eq_tile.lef $(ECO_TILE)/views/eq_tile.gds \
                 $(foreach corner,SS TT FF,$(ECO_TILE)/views/eq_tile_$(corner).lib)
eco-tile-views: $(ECO_TILE_VIEWS)

$(ECO_TILE)/stamps/views: $(ECO_TILE)/6_final.odb FORCE
	$(call stamp,$< constraints/eq_tile_reference_corners.tcl flow/eq_tile/views.tcl flow/eq_tile/abstract_pins.py flow/eq_tile/abstract_cuts.py $(TILE_SETUP) $(TILE_FUNC_SDC),$(TILE_WORDS))

$(ECO_TILE)/views/eq_tile.lef: $(ECO_TILE)/stamps/views
	$(call eco_tile_run,flow/eq_tile/views.tcl,views_lef,CORNER=LEF STAGE=6_final)
	@python3 flow/eq_tile/abstract_pins.py $@ $(TILE_ABSTRACT_BAND)
	@klayout -zz -r flow/eq_tile/abstract_cuts.py -rd lef_file=$@ -rd def_file=$(ECO_TILE)/6_final.def \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd band=$(TILE_ABSTRACT_BAND) > $(ECO_TILE)/logs/views_cuts.log 2>&1 \
	    || { tail -20 $(ECO_TILE)/logs/views_cuts.log; exit 1; }
	@grep "^abstract_cuts:" $(ECO_TILE)/logs/views_cuts.log

$(ECO_TILE)/views/eq_tile_%.lib: $(ECO_TILE)/stamps/views
	$(call eco_tile_run,flow/eq_tile/views.tcl,views_$*,CORNER=$* STAGE=6_final)

$(ECO_TILE)/views/eq_tile.gds: $(ECO_TILE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TILE)/eq_tile_routed.png: $(ECO_TILE)/6_final.def flow/lib/picture.py
	@echo "eq_tile_eco: picture"
	@klayout -zz -r flow/lib/picture.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd png_file=$@ -rd groups="$(TILE_PICTURE_GROUPS)" > $(ECO_TILE)/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_TILE)/logs/picture.log; exit 1; }

# The ECO's cells over the 1.0 tile: added, removed and with another
# master, and the band of the abstract (doc/img/eq_tile_eco.png is a copy)
$(ECO_TILE)/eq_tile_eco.png: $(ECO_TILE)/6_final.def $(TILE_BUILD)/6_final.def flow/lib/eco_picture.py
	@echo "eq_tile_eco: picture of the ECO"
	@klayout -zz -r flow/lib/eco_picture.py -rd old_def=$(TILE_BUILD)/6_final.def -rd new_def=$< \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd band=$(TILE_ABSTRACT_BAND) -rd png_file=$@ \
	    > $(ECO_TILE)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_TILE)/logs/eco_picture.log; exit 1; }

# The edited netlist against the 1.1 RTL
eco-tile-equiv: $(ECO_TILE)/6_final.v
	@echo "eq_tile_eco: equivalence"
	@$(call equiv_run,eq_tile,$(ECO_TILE_RTL),$<,$(ECO_TILE)/equiv,scan_out,scan_en,clk)

eco-tile: eco-tile-results eco-tile-views $(ECO_TILE)/eq_tile_routed.png $(ECO_TILE)/eq_tile_eco.png

# ================================================================
# The macro of release 1.1
# ================================================================

# The macro keeps its 1.0 layout, which the 1.0 flow rebuilds from the
# 1.0 tile's views. Its 1.1 files stand in a folder laid out as a build
# of its own, with the edited tile as eq_tile and the 1.0 macro's
# layout files linked into eq_top, so that the views, flat timing, the
# own checks and the hand-off read 1.1 with their usual rules.
ECO_VIEW       = $(BUILD)/eco/view
ECO_TOP        = $(ECO_VIEW)/eq_top
ECO_TOP_LAYOUT = 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef
ECO_TILE_LEF   = $(ECO_TILE)/views/eq_tile.lef
eco_tile_lib   = $(ECO_TILE)/views/eq_tile_$(1).lib
eco_top_libs   = $(call eco_tile_lib,$(1)) $(TOP_SRAM_LIBS)

$(ECO_VIEW)/done: $(foreach file,$(ECO_TOP_LAYOUT),$(TOP_BUILD)/$(file))
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/views
	@ln -sfn ../../eq_tile_eco $(ECO_VIEW)/eq_tile
	@ln -sfn ../../signoff_runs $(ECO_VIEW)/signoff_runs
	@for file in $(ECO_TOP_LAYOUT); do ln -sfn ../../../eq_top/$$file $(ECO_TOP)/$$file; done
	@touch $@

# $(call eco_top_run,SCRIPT,LOG,ENVIRONMENT)
eco_top_run = @echo "eq_top_eco: $(2)"; mkdir -p $(ECO_TOP)/logs; \
              BUILD_DIR=$(ECO_TOP) MACRO_LEFS='$(ECO_TILE_LEF) $(TOP_SRAM_LEFS)' \
              LIBS_SS='$(LIBS_SS) $(call eco_top_libs,SS)' \
              LIBS_TT='$(LIBS_TT) $(call eco_top_libs,TT)' \
              LIBS_FF='$(LIBS_FF) $(call eco_top_libs,FF)' \
              $(3) $(call pnr_run,$(1),$(ECO_TOP)/logs/$(2).log) \
              || { tail -20 $(ECO_TOP)/logs/$(2).log; exit 1; }

ECO_TILE_FILES_ALL = $(ECO_TILE_VIEWS) $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.spef

# The 1.0 macro's GDS with the edited tile in it
$(ECO_TOP)/6_final.gds: $(ECO_VIEW)/done $(ECO_TILE)/views/eq_tile.gds flow/eq_top/stream_gds.py
	@echo "eq_top_eco: 6_final.gds"
	@klayout -zz -r flow/eq_top/stream_gds.py -rd def_file=$(ECO_TOP)/6_final.def -rd gds_file=$(@:.gds=.new.gds) \
	    -rd tech_file=$(TOP_LAYER_MAP) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(ECO_TILE_LEF) $(TOP_SRAM_LEFS)" \
	    -rd layouts="$(TOP_CELL_GDS) $(ECO_TILE)/views/eq_tile.gds" -rd black_boxes="fakeram_* fakeregfile_*" \
	    > $(ECO_TOP)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/logs/6_final_gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@

# Timing views of the macro, one session a corner
ECO_TOP_VIEWS = $(ECO_TOP)/views/eq_top.lef $(foreach corner,SS TT FF,$(ECO_TOP)/views/eq_top_$(corner).lib)

$(ECO_TOP)/stamps/views: $(ECO_VIEW)/done $(ECO_TILE_VIEWS) FORCE
	$(call stamp,$(TOP_BUILD)/6_final.odb $(ECO_TILE_VIEWS) constraints/eq_top_reference_corners.tcl flow/eq_top/views.tcl flow/eq_top/abstract_supply.py $(TOP_SETUP) $(TOP_FUNC_SDC),$(TOP_WORDS))

$(ECO_TOP)/views/eq_top.lef: $(ECO_TOP)/stamps/views
	$(call eco_top_run,flow/eq_top/views.tcl,views_lef,CORNER=LEF STAGE=6_final)
	@python3 flow/eq_top/abstract_supply.py $@ $(ECO_TOP)/6_final.def || { rm -f $@; exit 1; }

$(ECO_TOP)/views/eq_top_%.lib: $(ECO_TOP)/stamps/views
	$(call eco_top_run,flow/eq_top/views.tcl,views_$*,CORNER=$* STAGE=6_final)

# Flat timing of the 1.0 macro with the edited tile in every place
ECO_FLAT = $(foreach case,$(TOP_FLAT_CASES),$(ECO_TOP)/reports/flat_$(case).txt)

$(ECO_TOP)/stamps/flat: $(ECO_VIEW)/done $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.spef FORCE
	$(call stamp,$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.spef \
	    flow/eq_top/flat.tcl constraints/eq_top_reference_corners.tcl $(TOP_SETUP) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(TOP_WORDS))

$(ECO_TOP)/reports/flat_%.txt: $(ECO_TOP)/stamps/flat
	$(call eco_top_run,flow/eq_top/flat.tcl,flat_$*,FLAT_CASE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(call top_upper,$(word 2,$(subst _, ,$*))) TILE_NETLIST=$(ECO_TILE)/6_final.v TILE_SPEF=$(ECO_TILE)/6_final.spef)

$(ECO_TOP)/reports/flat_summary.txt: $(ECO_FLAT)
	$(call eco_top_run,flow/eq_top/flat.tcl,flat_summary,FLAT_CASE=summary CORNER=SS)

# Clock report of the macro on the edited tile's views
ECO_TOP_CLOCK = $(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/reports/6_final_clock_$(corner).txt)

$(ECO_TOP)/reports/6_final_clock_%.txt: $(ECO_TOP)/stamps/views
	$(call eco_top_run,flow/eq_top/clock_report.tcl,6_final_clock_$*,CORNER=$(call top_upper,$*) STAGE=6_final ROUTED=1 PREFIX=6_final)

$(ECO_TOP)/reports/6_final_clock_latency.txt: $(ECO_TOP_CLOCK)
	$(call eco_top_run,flow/eq_top/clock_report.tcl,6_final_clock_latency,CORNER=ALL PREFIX=6_final)

eco-top: $(ECO_TOP)/6_final.gds $(ECO_TOP_VIEWS) $(ECO_TOP)/reports/flat_summary.txt \
         $(ECO_TOP)/reports/6_final_clock_latency.txt

# ================================================================
# Layout difference against release 1.0
# ================================================================

# Every difference between the 1.0 tile and the edited one must lie on
# the cells and nets that the ECO names
ECO_DIFF = $(ECO_TILE)/reports/eco_diff.txt

eco-diff: $(ECO_TILE)/6_final.def
	@python3 scripts/eco_diff.py $(TILE_BUILD)/6_final.def $< --cells $(ECO_TILE)/reports/phase_eco.txt \
	    --nets $(ECO_TILE)/reports/phase_eco_nets.txt --report $(ECO_DIFF)

# The difference must fail on a tile with one 1.0 cell moved
eco-diff-bad: $(ECO_TILE)/6_final.def
	@mkdir -p $(ECO_TILE)/diff_bad
	@awk 'BEGIN {done = 0} !done && /^ *- _[0-9]+_ [A-Z]/ && / PLACED \( / {sub(/PLACED \( [0-9]+ /, "PLACED ( 540 "); done = 1} {print}' \
	    $< > $(ECO_TILE)/diff_bad/moved.def
	@if python3 scripts/eco_diff.py $(TILE_BUILD)/6_final.def $(ECO_TILE)/diff_bad/moved.def \
	        --cells $(ECO_TILE)/reports/phase_eco.txt --nets $(ECO_TILE)/reports/phase_eco_nets.txt \
	        --report $(ECO_TILE)/diff_bad/report.txt > /dev/null; then \
	    echo "eco difference: a moved 1.0 cell was not found"; exit 1; fi
	@grep -q "^fault: cell .* moved" $(ECO_TILE)/diff_bad/report.txt \
	    || { echo "eco difference: the moved cell failed for another reason"; cat $(ECO_TILE)/diff_bad/report.txt; exit 1; }
	@echo "eco difference: bad input rejected as expected"

# The edited tile's abstract against the frozen one: the regions that
# only the new abstract covers, placed in the sixteen tiles of the
# macro's GDS, must keep clear of the macro's own wires, which were
# routed against 1.0's abstract
ECO_ABSTRACT = $(ECO_VIEW)/abstract_band
ECO_PYTHON  ?= $(or $(PYTHON_EXE),python3)

eco-abstract: $(ECO_TILE)/views/eq_tile.lef $(ECO_TOP)/6_final.gds
	@mkdir -p $(ECO_ABSTRACT)
	@$(ECO_PYTHON) scripts/abstract_band.py $(TILE_BUILD)/views/eq_tile.lef $(ECO_TILE)/views/eq_tile.lef \
	    $(ECO_TOP)/6_final.gds > $(ECO_ABSTRACT)/report.txt 2>&1; status=$$?; cat $(ECO_ABSTRACT)/report.txt; exit $$status

# The check must fail on an abstract with one obstruction added under a
# macro wire
eco-abstract-bad: $(ECO_TILE)/views/eq_tile.lef $(ECO_TOP)/6_final.gds
	@mkdir -p $(ECO_ABSTRACT)
	@$(ECO_PYTHON) scripts/abstract_band.py $(TILE_BUILD)/views/eq_tile.lef $(ECO_TILE)/views/eq_tile.lef \
	    $(ECO_TOP)/6_final.gds --write-bad $(ECO_ABSTRACT)/bad.lef
	@if $(ECO_PYTHON) scripts/abstract_band.py $(TILE_BUILD)/views/eq_tile.lef $(ECO_ABSTRACT)/bad.lef \
	        $(ECO_TOP)/6_final.gds > $(ECO_ABSTRACT)/bad.txt 2>&1; then \
	    echo "abstract band: an obstruction under a macro wire was not found"; exit 1; fi
	@grep -q "^fault: M[0-9] macro shape" $(ECO_ABSTRACT)/bad.txt \
	    || { echo "abstract band: the bad abstract failed for another reason"; cat $(ECO_ABSTRACT)/bad.txt; exit 1; }
	@echo "abstract band: bad input rejected as expected"

# ================================================================
# Sign-off of release 1.1
# ================================================================

ECO_TILE_SIGNOFF_RECORD ?=
ECO_TOP_SIGNOFF_RECORD  ?=
ECO_TOP_SIGNOFF_ONLY    ?=

eco-tile-signoff: $(BUILD)/eco/eq_tile.json $(ECO_TILE)/1_synth.v $(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.gds
	signoff run signoff/eq_tile_eco.toml -j $(SIGNOFF_JOBS) $(if $(ECO_TILE_SIGNOFF_RECORD),--record) \
	    --out $(SIGNOFF_RUNS)/eq_tile_eco_record

eco-top-signoff: $(BUILD)/eco/eq_top.json $(ECO_TOP)/6_final.gds $(ECO_TILE_VIEWS)
	signoff run signoff/eq_top_eco.toml -j $(SIGNOFF_JOBS) $(if $(ECO_TOP_SIGNOFF_ONLY),--only $(ECO_TOP_SIGNOFF_ONLY)) \
	    $(if $(ECO_TOP_SIGNOFF_RECORD),--record) --out $(SIGNOFF_RUNS)/eq_top_eco_full

# The project's own checks on release 1.1, by their usual rules in the
# folder that holds 1.1 as a build
ECO_TREE_TILE_FILES = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["files"]))'))
ECO_TREE_TOP_FILES  = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_CHECKS = check-models check-reference check-reset check-vt check-pins check-scan

eco-checks: $(ECO_VIEW)/done $(ECO_TREE)/done
	@status=0; for check in $(ECO_CHECKS); do \
	    $(MAKE) -k --no-print-directory $$check BUILD=$(ECO_VIEW) \
	        CHECK_TILE_FILES='$(ECO_TREE_TILE_FILES)' CHECK_TOP_FILES='$(ECO_TREE_TOP_FILES)' \
	        SCAN_TILE_REPORT=$(ECO_TILE)/reports/phase_eco_chains.txt \
	        PORT_REFERENCE_SIGNOFF_eq_tile=eq_tile_eco_record PORT_REFERENCE_SIGNOFF_eq_top=eq_top_eco_full \
	        || { echo "eco: $$check failed"; status=1; }; \
	done; exit $$status

# Release 1.1 from a clean build: the 1.0 layouts, the fault on 1.0, the
# ECO with its equivalence and layout difference, both levels' sign-off,
# the macro's views and flat timing, and the own checks
.PHONY: signoff release handoff
signoff: eco-signoff
release: eco-release
handoff: eco-handoff

eco-signoff:
	@status=0; \
	for step in eco-fault eco-fault-1-1 eco-fault-1-1-bad eco-tile eco-tile-equiv eco-diff eco-diff-bad eco-tile-signoff eco-top eco-top-signoff \
	        eco-checks eco-abstract eco-abstract-bad check-mutant-back-rotate check-mutant-back-rotate-bad; do \
	    $(MAKE) -k $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# The hand-off of release 1.1, in build/eco/view/handoff
eco-handoff: $(ECO_VIEW)/done
	$(MAKE) handoff-views BUILD=$(ECO_VIEW) TOP_TILE_VIEWS=$(ECO_TILE)/views

eco-release:
	@status=0; \
	for level in eq_tile_eco eq_top_eco; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_RUNS)/$${level}_release \
	        || { echo "release: $$level failed"; status=1; }; \
	done; \
	exit $$status
all: eco-tile eco-top

# The hand-off of release 1.1 against the manifest of release 1.0, with
# the reason for each file that changed
.PHONY: handoff-diff handoff-diff-bad
handoff-diff:
	python3 scripts/manifest_diff.py runs/release_1_manifest.txt $(ECO_VIEW)/handoff/MANIFEST \
	    --reasons eco/handoff_1_1.txt --report $(ECO_VIEW)/handoff_diff.txt

# The comparison must fail on a manifest whose LEF changed
handoff-diff-bad:
	@mkdir -p $(ECO_VIEW)/handoff_diff_bad
	@awk '$$1 == "eq_top.lef" {$$3 = "0000000000000000000000000000000000000000000000000000000000000000"} {print}' \
	    $(ECO_VIEW)/handoff/MANIFEST > $(ECO_VIEW)/handoff_diff_bad/MANIFEST
	@if python3 scripts/manifest_diff.py runs/release_1_manifest.txt $(ECO_VIEW)/handoff_diff_bad/MANIFEST \
	        --reasons eco/handoff_1_1.txt --report $(ECO_VIEW)/handoff_diff_bad/report.txt > /dev/null; then \
	    echo "manifest difference: a changed LEF was not found"; exit 1; fi
	@grep -q "^fault: eq_top.lef changed, expected equal" $(ECO_VIEW)/handoff_diff_bad/report.txt \
	    || { echo "manifest difference: the changed LEF failed for another reason"; exit 1; }
	@echo "manifest difference: bad input rejected as expected"
