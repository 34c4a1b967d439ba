# ----------------------------------------------------------------
# handoff.mk
# Macro files for chip integration
# ----------------------------------------------------------------

HANDOFF      = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_TOP  = $(BUILD)/eq_top
HANDOFF_TIMER = sta -no_splash -exit

# The macro's netlist instantiates the tile, so the routed netlist and
# parasitics of the tile that the macro was built with go along, for
# flat timing and simulation. The flow extracts one set of parasitics,
# which serves every corner.
HANDOFF_TILE_NETLIST = $(or $(TOP_TILE_NETLIST),$(BUILD)/eq_tile/6_final.v)
HANDOFF_TILE_SPEF    = $(or $(TOP_TILE_SPEF),$(BUILD)/eq_tile/6_final.spef)
HANDOFF_TILE_DB      = $(dir $(HANDOFF_TILE_NETLIST))6_final.odb
HANDOFF_TILE_VIEWS   = $(or $(TOP_TILE_VIEWS),$(BUILD)/eq_tile/views)
HANDOFF_TOP_DB       = $(HANDOFF_TOP)/6_final.odb

HANDOFF_SRAM_LIBS = $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
handoff_tile_lib  = $(HANDOFF_TILE_VIEWS)/eq_tile_$(1).lib

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift

HANDOFF_FILES = $(HANDOFF)/eq_top.gds \
                $(HANDOFF)/eq_top.lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/eq_top_$(corner).lib) \
                $(HANDOFF)/eq_top.v \
                $(HANDOFF)/eq_top.spef \
                $(HANDOFF)/eq_tile.v \
                $(HANDOFF)/eq_tile.spef \
                $(HANDOFF)/README.rst \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/eq_top_$(mode)_$(corner).sdc)) \
                $(HANDOFF)/eq_top_pins.csv \
                $(HANDOFF)/eq_top_clock_latency.txt

HANDOFF_CHECKS = $(HANDOFF_WORK)/gds_cells.log $(HANDOFF_WORK)/lef_abstract.log $(HANDOFF_WORK)/pin_match.log

.PHONY: handoff-views handoff-1.0 handoff-check-sdc handoff-check-sdc-bad

# ================================================================
# Sources from the flow
# ================================================================

# The hand-off never runs a layout stage. The flow's files are read as
# they stand, so none of them is a prerequisite here, which would let
# make run the flow's own rules for them. Each recipe checks its
# sources instead, and a file is copied or derived again only when
# one of its inputs is newer.

# FILE must exist and be no older than each DATABASE it is written from
# $(call handoff_source,FILE,DATABASES)
handoff_source = for database in $(2); do \
                     [ -f $$database ] || { echo "handoff: $$database does not exist, run the flow first"; exit 1; }; done; \
                 [ -f $(1) ] || { echo "handoff: $(1) does not exist, run the flow's step that writes it"; exit 1; }; \
                 for database in $(2); do [ ! $$database -nt $(1) ] \
                     || { echo "handoff: $(1) is older than $$database, from which it is written"; exit 1; }; done

# True when the target exists and no input is newer
# $(call handoff_current,INPUTS)
handoff_current = { [ -f $@ ] && [ -z "$$(find $(1) -newer $@)" ]; }

# The commit that wrote a hand-off file, kept for the manifest
handoff_commit = mkdir -p $(HANDOFF_WORK)/commits; \
                 { git rev-parse HEAD; git status --porcelain | grep -q . && echo "uncommitted changes" || echo clean; } \
                 > $(HANDOFF_WORK)/commits/$(@F)

# $(call handoff_copy,SOURCE,DATABASES)
define handoff_copy
	@$(call handoff_source,$(1),$(2))
	@if ! $(call handoff_current,$(1)); then \
	    mkdir -p $(@D); cp $(1) $@.new && mv $@.new $@ && $(handoff_commit); echo "handoff: $@"; fi
endef

# ================================================================
# Copies
# ================================================================

# The GDS holds the tile's layout merged
$(HANDOFF)/eq_top.gds: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/6_final.gds,$(HANDOFF_TOP_DB) $(HANDOFF_TILE_VIEWS)/eq_tile.gds)

$(HANDOFF)/eq_top.lef: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/views/eq_top.lef,$(HANDOFF_TOP_DB))

$(HANDOFF)/eq_top_%.lib: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/views/eq_top_$*.lib,$(HANDOFF_TOP_DB))

$(HANDOFF)/eq_top.v: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/6_final.v,$(HANDOFF_TOP_DB))

$(HANDOFF)/eq_top.spef: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/6_final.spef,$(HANDOFF_TOP_DB))

$(HANDOFF)/eq_tile.v: FORCE
	$(call handoff_copy,$(HANDOFF_TILE_NETLIST),$(HANDOFF_TILE_DB))

$(HANDOFF)/eq_tile.spef: FORCE
	$(call handoff_copy,$(HANDOFF_TILE_SPEF),$(HANDOFF_TILE_DB))

$(HANDOFF)/README.rst: doc/handoff.rst
	@mkdir -p $(@D); cp $< $@.new && mv $@.new $@ && $(handoff_commit); echo "handoff: $@"

# ================================================================
# Stand-alone SDC
# ================================================================

# The project's SDC is read on the routed macro, its tiles and
# memories by their views, and written out whole by the timer
HANDOFF_SDC_INPUTS = constraints/port_reference.tcl constraints/eq_top_reference.tcl constraints/eq_top_reference_corners.tcl \
                     /opt/signoff/sdc.tcl scripts/handoff_sdc.tcl

# One file a mode and corner, named eq_top_<mode>_<corner>.sdc
handoff_sdc_mode   = $(word 1,$(subst _, ,$(1)))
handoff_sdc_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF)/eq_top_%.sdc: constraints/eq_top_func.sdc constraints/eq_top_shift.sdc FORCE
	@$(call handoff_source,$(HANDOFF_TOP)/6_final.v,$(HANDOFF_TOP_DB))
	@$(call handoff_source,$(call handoff_tile_lib,$(call handoff_sdc_corner,$*)),$(HANDOFF_TILE_DB))
	@if ! $(call handoff_current,constraints/eq_top_$(call handoff_sdc_mode,$*).sdc $(HANDOFF_SDC_INPUTS) \
	        $(HANDOFF_TOP)/6_final.v $(call handoff_tile_lib,$(call handoff_sdc_corner,$*))); then \
	    echo "handoff: $@"; mkdir -p $(@D) $(HANDOFF_WORK); \
	    MODE=$(call handoff_sdc_mode,$*) CORNER=$(call handoff_sdc_corner,$*) \
	        SDC=constraints/eq_top_$(call handoff_sdc_mode,$*).sdc OUTPUT=$@.new NETLIST=$(HANDOFF_TOP)/6_final.v \
	        LIBS='$(LIBS_$(call handoff_sdc_corner,$*)) $(HANDOFF_SRAM_LIBS) $(call handoff_tile_lib,$(call handoff_sdc_corner,$*))' \
	        $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { rm -f $@.new; tail -5 $(HANDOFF_WORK)/sdc_$*.log; echo "handoff: FAIL, no SDC for $*"; exit 1; }; \
	    mv $@.new $@ && $(handoff_commit); fi

# ================================================================
# Pin plan
# ================================================================

$(HANDOFF)/eq_top_pins.csv: $(HANDOFF)/eq_top.lef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/eq_top_$(mode)_SS.sdc) \
                            scripts/pin_plan.py
	@python3 scripts/pin_plan.py $< --macro eq_top $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF)/eq_top_$(mode)_SS.sdc) \
	    --output $@.new && mv $@.new $@ && $(handoff_commit)

# ================================================================
# Clock latency
# ================================================================

# Flat timing of the macro with every tile's routed netlist and
# parasitics, one session a corner
HANDOFF_CLOCK_INPUTS = $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TILE_NETLIST) $(HANDOFF_TILE_SPEF) \
                       $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/eq_top_func_$(corner).sdc) \
                       constraints/eq_top_reference.tcl constraints/eq_top_reference_corners.tcl scripts/handoff_clock.tcl \
                       scripts/spef_names.tcl
HANDOFF_CLOCK_ROWS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).rows)

$(HANDOFF_WORK)/clock_%.rows: $(HANDOFF)/eq_top_func_%.sdc FORCE
	@$(call handoff_source,$(HANDOFF_TOP)/6_final.v,$(HANDOFF_TOP_DB))
	@$(call handoff_source,$(HANDOFF_TOP)/6_final.spef,$(HANDOFF_TOP_DB))
	@$(call handoff_source,$(HANDOFF_TILE_NETLIST),$(HANDOFF_TILE_DB))
	@$(call handoff_source,$(HANDOFF_TILE_SPEF),$(HANDOFF_TILE_DB))
	@if ! $(call handoff_current,$(HANDOFF_CLOCK_INPUTS)); then \
	    echo "handoff: flat clock arrivals at $*"; mkdir -p $(@D); rm -f $@; \
	    CORNER=$* ROWS=$@ LIBS='$(LIBS_$*) $(HANDOFF_SRAM_LIBS)' SDC=$(HANDOFF)/eq_top_func_$*.sdc \
	        NETLIST=$(HANDOFF_TOP)/6_final.v SPEF=$(HANDOFF_TOP)/6_final.spef \
	        TILE_NETLIST=$(HANDOFF_TILE_NETLIST) TILE_SPEF=$(HANDOFF_TILE_SPEF) \
	        $(HANDOFF_TIMER) scripts/handoff_clock.tcl > $(HANDOFF_WORK)/clock_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/clock_$*.log; echo "handoff: FAIL, no clock arrivals at $*"; exit 1; }; fi

$(HANDOFF)/eq_top_clock_latency.txt: $(HANDOFF_CLOCK_ROWS)
	@CORNER=ALL ROWS_FILES='$^' REPORT=$@.new SDC=$(HANDOFF)/eq_top_func_SS.sdc NETLIST=$(HANDOFF_TOP)/6_final.v \
	    $(HANDOFF_TIMER) scripts/handoff_clock.tcl > $(HANDOFF_WORK)/clock_report.log 2>&1 \
	    || { rm -f $@.new; cat $(HANDOFF_WORK)/clock_report.log; echo "handoff: FAIL, no clock latency report"; exit 1; }
	@mv $@.new $@ && $(handoff_commit); echo "handoff: $@"

# ================================================================
# Checks of the copied views
# ================================================================

# Each check leaves its log, which ends in its verdict. A rule fails
# only when no verdict was written, and 'handoff' judges them all once
# the manifest is written, so that the manifest lists every verdict.
# $(call handoff_verdict,LOG,CHECK)
handoff_verdict = grep -q '^$(2): \(PASS\|FAIL\)' $(1) \
                  || { tail -5 $(1); echo "$(2): FAIL, the check wrote no verdict, log $(1)"; exit 1; }

# The tile and both memories must be placed and drawn
$(HANDOFF_WORK)/gds_cells.log: $(HANDOFF)/eq_top.gds scripts/check_gds_cells.py
	@mkdir -p $(@D)
	@klayout -zz -r scripts/check_gds_cells.py -rd gds_file=$< -rd top=eq_top \
	    -rd cells="eq_tile=16 fakeregfile_64x64=8 fakeram_256x64=1" > $@ 2>&1; \
	    $(call handoff_verdict,$@,gds cells)

$(HANDOFF_WORK)/lef_abstract.log: $(HANDOFF)/eq_top.lef scripts/check_lef_abstract.py
	@mkdir -p $(@D)
	@python3 scripts/check_lef_abstract.py $< --macro eq_top --def $(HANDOFF_TOP)/6_final.def \
	    --signal-layers M1-M7 --obstruction-layers M1-M7 --supply-layers M8 M9 > $@ 2>&1; \
	    $(call handoff_verdict,$@,lef abstract)

$(HANDOFF_WORK)/pin_match.log: $(HANDOFF)/eq_top.lef scripts/check_pin_match.py
	@mkdir -p $(@D)
	@python3 scripts/check_pin_match.py $< --macro eq_top --bits 56 > $@ 2>&1; \
	    $(call handoff_verdict,$@,pin match)

handoff-1.0: handoff-views

# ================================================================
# Manifest
# ================================================================

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py --commits $(HANDOFF_WORK)/commits --output $@ \
	    --checks $(HANDOFF_CHECKS) -- $(HANDOFF_FILES)

# The hand-off of the build in $(BUILD): release 1.0 on the default
# build, release 1.1 on its view folder (make handoff, in eco.mk)
handoff-views: $(HANDOFF)/MANIFEST
	@grep -h '^[a-z ]*: \(PASS\|FAIL\)' $(HANDOFF_CHECKS)
	@failed="$$(grep -L '^[a-z ]*: PASS' $(HANDOFF_CHECKS))"; \
	    if [ -n "$$failed" ]; then echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), FAIL in" $$failed; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), every check passed"

# ================================================================
# Stand-alone SDC against the project's
# ================================================================

# The routed macro is timed with each SDC at SS and FF, its tiles and
# memories by their views as in sign-off, and every port's setup and
# hold slack must agree within HANDOFF_SDC_LIMIT.
HANDOFF_SDC_LIMIT   = 0.1
HANDOFF_SDC_CORNERS = SS FF
HANDOFF_SDC_CHECK   = $(HANDOFF_WORK)/sdc_check

# $(call handoff_slack,SDC,CORNER,TABLE)
handoff_slack = CORNER=$(2) TABLE=$(3) SDC=$(1) NETLIST=$(HANDOFF_TOP)/6_final.v SPEF=$(HANDOFF_TOP)/6_final.spef \
                LIBS='$(LIBS_$(2)) $(HANDOFF_SRAM_LIBS) $(call handoff_tile_lib,$(2))' \
                $(HANDOFF_TIMER) scripts/port_slack.tcl > $(3:.txt=.log) 2>&1 \
                || { rm -f $(3); tail -5 $(3:.txt=.log); echo "sdc match: FAIL, no port slack under $(1) at $(2)"; exit 1; }

# Tables of the project's SDC are named project_<mode>_<corner>.txt,
# and those of the hand-off SDC handoff_<mode>_<corner>.txt
$(HANDOFF_SDC_CHECK)/project_%.txt: constraints/eq_top_func.sdc constraints/eq_top_shift.sdc FORCE
	@$(call handoff_source,$(HANDOFF_TOP)/6_final.spef,$(HANDOFF_TOP_DB))
	@mkdir -p $(@D); rm -f $@
	@$(call handoff_slack,constraints/eq_top_$(word 1,$(subst _, ,$*)).sdc,$(word 2,$(subst _, ,$*)),$@)

$(HANDOFF_SDC_CHECK)/handoff_%.txt: $(HANDOFF)/eq_top_%.sdc FORCE
	@mkdir -p $(@D); rm -f $@
	@$(call handoff_slack,$<,$(word 2,$(subst _, ,$*)),$@)

HANDOFF_SDC_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode)_$(corner)))

handoff-check-sdc: $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_SDC_CHECK)/project_$(case).txt $(HANDOFF_SDC_CHECK)/handoff_$(case).txt)
	@status=0; for case in $(HANDOFF_SDC_CASES); do \
	    python3 scripts/compare_port_slack.py $(HANDOFF_SDC_CHECK)/project_$$case.txt $(HANDOFF_SDC_CHECK)/handoff_$$case.txt \
	        --limit $(HANDOFF_SDC_LIMIT) --label "$$(echo $$case | tr _ ' ')" > $(HANDOFF_SDC_CHECK)/compare_$$case.log 2>&1; \
	    [ $$? -eq 0 ] || status=1; grep '^sdc match: \(PASS\|FAIL\)' $(HANDOFF_SDC_CHECK)/compare_$$case.log \
	        || { tail -5 $(HANDOFF_SDC_CHECK)/compare_$$case.log; echo "sdc match: FAIL $$case, no verdict"; status=1; }; \
	    done; exit $$status

# One exchange output's setup budget is raised by 10 ps in a copy of
# the hand-off SDC. The check must fail on that port alone, at SS.
HANDOFF_SDC_BAD      = $(HANDOFF_SDC_CHECK)/bad
HANDOFF_SDC_BAD_PORT = xr_dout[5]

handoff-check-sdc-bad: $(HANDOFF_SDC_CHECK)/project_func_SS.txt $(HANDOFF)/eq_top_func_SS.sdc
	@mkdir -p $(HANDOFF_SDC_BAD)
	@python3 scripts/sdc_budget_change.py $(HANDOFF)/eq_top_func_SS.sdc --port '$(HANDOFF_SDC_BAD_PORT)' \
	    --command set_output_delay --side max --change 10 --output $(HANDOFF_SDC_BAD)/eq_top_func.sdc
	@$(call handoff_slack,$(HANDOFF_SDC_BAD)/eq_top_func.sdc,SS,$(HANDOFF_SDC_BAD)/handoff_func_SS.txt)
	@python3 scripts/compare_port_slack.py $< $(HANDOFF_SDC_BAD)/handoff_func_SS.txt --limit $(HANDOFF_SDC_LIMIT) \
	    --label "func SS, bad SDC" > $(HANDOFF_SDC_BAD)/compare.log 2>&1; \
	    status=$$?; cat $(HANDOFF_SDC_BAD)/compare.log; \
	    if [ $$status -eq 0 ] || ! grep -q '^sdc match: FAIL func SS, bad SDC' $(HANDOFF_SDC_BAD)/compare.log \
	        || ! grep -qF 'sdc match: port $(HANDOFF_SDC_BAD_PORT) setup' $(HANDOFF_SDC_BAD)/compare.log \
	        || grep '^sdc match: port ' $(HANDOFF_SDC_BAD)/compare.log | grep -vqF 'port $(HANDOFF_SDC_BAD_PORT) setup'; then \
	        echo "sdc match: the changed budget of $(HANDOFF_SDC_BAD_PORT) was not caught alone, logs $(HANDOFF_SDC_BAD)"; exit 1; fi
	@echo "sdc match: bad SDC rejected as expected"
