# ----------------------------------------------------------------
# checks.mk
# The project's own checks and their negative tests
# ----------------------------------------------------------------

include tools/check_sim.mk
include tools/check_equiv.mk

CHECK_BUILD   ?= $(BUILD)/checks
CHECK_CASES    = tests/cases/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800

.PHONY: check-reset check-reset-tile-rtl check-reset-top-rtl check-reset-tile-netlist \
        check-reset-top-netlist check-vt check-vt-tile check-vt-top check-pins \
        check-pins-tile check-pins-top check-scan check-scan-tile check-scan-top \
        check-reset-bad check-vt-bad check-pins-bad check-scan-bad \
        check-mutant-back-rotate check-mutant-back-rotate-bad

# ================================================================
# Shared
# ================================================================

CHECK_TOP_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_TILE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["files"]))')

# Newest layout of a level from placement on, so after the scan stitch
latest_def = $(or $(lastword $(sort $(wildcard $(BUILD)/$(1)/[3-6]_*.def))),$(BUILD)/$(1)/no-placed-def)

KIT_MODEL_DIR   = $(PLATFORM_DIR)/verilog/stdcell
KIT_SEQ_MODEL   = $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CELL_MODELS = $(KIT_SEQ_MODEL) $(KIT_MODEL_DIR)/empty.v \
                  $(foreach group,AO INVBUF OA SIMPLE,$(KIT_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v)
SRAM_MODELS     = rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv

# The kit models its cells in RVT only. LVT and SLVT cells have the
# same function, so netlists are simulated from a copy renamed to RVT.
# $(call rvt_copy,NETLISTS,COPY)
rvt_copy = sed 's/_ASAP7_75t_\(SL\|L\)\b/_ASAP7_75t_R/g' $(1) > $(2)

# Passes when the command before it exited with 0 and a log holds the
# PASS line of the check.
# $(call verdict,LOGS,CHECK)
verdict = status=$$?; cat $(1) 2>/dev/null | grep -E '^$(2): '; \
          if [ $$status -ne 0 ] || ! cat $(1) 2>/dev/null | grep -q '^$(2): PASS'; then \
              cat $(1) 2>/dev/null | grep -q '^$(2): ' || cat $(1) 2>/dev/null | tail -20; \
              if [ $$status -eq 124 ]; then echo "$(2): timed out after $(CHECK_TIMEOUT) s"; fi; \
              echo "$(2): FAIL, exit status $$status, logs $(1)"; exit 1; fi

# Passes when the command before it failed with the FAIL line of the
# check and the expected finding.
# $(call must_fail,LOGS,CHECK,FINDING)
must_fail = status=$$?; cat $(1) 2>/dev/null | grep -E '^$(2): '; \
            if [ $$status -eq 0 ] || ! cat $(1) 2>/dev/null | grep -q '^$(2): FAIL' \
               || ! cat $(1) 2>/dev/null | grep -qF '$(3)'; then \
                echo "$(2): the bad input was not rejected as expected, logs $(1)"; exit 1; fi; \
            echo "$(2): bad input rejected as expected"

# ================================================================
# Reset check
# ================================================================

RESET_BUILD        = $(CHECK_BUILD)/reset
RESET_TILE_NETLIST ?= $(BUILD)/eq_tile/1_synth.v
RESET_TOP_NETLIST  ?= $(BUILD)/eq_top/1_synth.v
RESET_TILE_BENCH   = scripts/check_reset_pkg.sv scripts/check_reset_tile.sv
RESET_TOP_BENCH    = scripts/check_reset_pkg.sv scripts/check_reset_top.sv

# $(call reset_rtl,BENCH_TOP,FILES,LOG)
reset_rtl = rm -f $(3); timeout $(CHECK_TIMEOUT) \
            $(call check_sim,$(1),$(2),$(KIT_SEQ_MODEL) $(SRAM_MODELS),$(3))

# $(call reset_netlist,BENCH_TOP,FILES,LOG)
reset_netlist = timeout $(CHECK_TIMEOUT) \
                $(call check_sim_netlist,$(1),$(2),$(KIT_CELL_MODELS) $(SRAM_MODELS),$(3))

check-reset: check-reset-tile-rtl check-reset-top-rtl check-reset-tile-netlist check-reset-top-netlist

check-reset-tile-rtl:
	@mkdir -p $(RESET_BUILD)
	@echo "reset check: eq_tile RTL"
	@$(call reset_rtl,check_reset_tile,$(RESET_TILE_BENCH) $(CHECK_TILE_FILES),$(RESET_BUILD)/tile_rtl.log); \
	    $(call verdict,$(RESET_BUILD)/tile_rtl.log,reset check)

check-reset-top-rtl:
	@mkdir -p $(RESET_BUILD)
	@echo "reset check: eq_top RTL"
	@$(call reset_rtl,check_reset_top,$(RESET_TOP_BENCH) $(CHECK_TOP_FILES),$(RESET_BUILD)/top_rtl.log); \
	    $(call verdict,$(RESET_BUILD)/top_rtl.log,reset check)

check-reset-tile-netlist:
	@mkdir -p $(RESET_BUILD)
	@echo "reset check: eq_tile netlist $(RESET_TILE_NETLIST)"
	@rm -f $(RESET_BUILD)/tile_netlist.log; \
	    $(call rvt_copy,$(RESET_TILE_NETLIST),$(RESET_BUILD)/tile_netlist.v) && \
	    $(call reset_netlist,check_reset_tile,$(RESET_TILE_BENCH) $(RESET_BUILD)/tile_netlist.v,$(RESET_BUILD)/tile_netlist.log); \
	    $(call verdict,$(RESET_BUILD)/tile_netlist.log,reset check)

check-reset-top-netlist:
	@mkdir -p $(RESET_BUILD)
	@echo "reset check: eq_top netlist $(RESET_TOP_NETLIST) with $(RESET_TILE_NETLIST)"
	@rm -f $(RESET_BUILD)/top_netlist.log; \
	    $(call rvt_copy,$(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST),$(RESET_BUILD)/top_netlist.v) && \
	    $(call reset_netlist,check_reset_top,$(RESET_TOP_BENCH) $(RESET_BUILD)/top_netlist.v,$(RESET_BUILD)/top_netlist.log); \
	    $(call verdict,$(RESET_BUILD)/top_netlist.log,reset check)

# The copy of the AXI slave loses the reset of bvalid_q, so that
# s_axi_bvalid stays unknown after reset.
RESET_BAD = $(RESET_BUILD)/bad

check-reset-bad:
	@mkdir -p $(RESET_BAD)
	@sed "0,/bvalid_q *<= *1'b0;/{//d}" rtl/top_axi_slave.sv > $(RESET_BAD)/top_axi_slave.sv
	@if cmp -s rtl/top_axi_slave.sv $(RESET_BAD)/top_axi_slave.sv; then \
	    echo "reset check: the reset of bvalid_q was not found in rtl/top_axi_slave.sv"; exit 1; fi
	@$(call reset_rtl,check_reset_top,$(RESET_TOP_BENCH) $(subst rtl/top_axi_slave.sv,$(RESET_BAD)/top_axi_slave.sv,$(CHECK_TOP_FILES)),$(RESET_BAD)/top_rtl.log); \
	    $(call must_fail,$(RESET_BAD)/top_rtl.log,reset check,s_axi_bvalid has 1 of 1 bits unknown)

# ================================================================
# Vt share
# ================================================================

# The specification's limit on SLVT cells, in percent of all cells
VT_LIMIT        = 28
VT_BUILD        = $(CHECK_BUILD)/vt
VT_TILE_NETLIST ?= $(call latest_def,eq_tile)
VT_TOP_NETLIST  ?= $(call latest_def,eq_top)

check-vt: check-vt-tile check-vt-top

check-vt-tile:
	@mkdir -p $(VT_BUILD)
	@python3 scripts/check_vt_share.py $(VT_TILE_NETLIST) --name eq_tile --max-percent $(VT_LIMIT) \
	    > $(VT_BUILD)/tile.log 2>&1; \
	    $(call verdict,$(VT_BUILD)/tile.log,vt share)

# Every tile instance counts with the tile's own cells
check-vt-top:
	@mkdir -p $(VT_BUILD)
	@python3 scripts/check_vt_share.py $(VT_TOP_NETLIST) --name eq_top --block eq_tile=$(VT_TILE_NETLIST) \
	    --max-percent $(VT_LIMIT) > $(VT_BUILD)/top.log 2>&1; \
	    $(call verdict,$(VT_BUILD)/top.log,vt share)

check-vt-bad:
	@mkdir -p $(VT_BUILD)
	@python3 scripts/check_vt_share.py $(CHECK_CASES)/vt_share/good.def --name vt_demo \
	    --max-percent $(VT_LIMIT) > $(VT_BUILD)/good.log 2>&1; \
	    $(call verdict,$(VT_BUILD)/good.log,vt share)
	@python3 scripts/check_vt_share.py $(CHECK_CASES)/vt_share/bad.def --name vt_demo \
	    --max-percent $(VT_LIMIT) > $(VT_BUILD)/bad.log 2>&1; \
	    $(call must_fail,$(VT_BUILD)/bad.log,vt share,30.00 % SLVT against at most 28 %)

# ================================================================
# Pin match
# ================================================================

PIN_BUILD    = $(CHECK_BUILD)/pins
PIN_TILE_LEF ?= $(BUILD)/eq_tile/views/eq_tile.lef
PIN_TOP_LEF  ?= $(BUILD)/eq_top/views/eq_top.lef

check-pins: check-pins-tile check-pins-top

check-pins-tile:
	@mkdir -p $(PIN_BUILD)
	@python3 scripts/check_pin_match.py $(PIN_TILE_LEF) --macro eq_tile --bits 28 > $(PIN_BUILD)/tile.log 2>&1; \
	    $(call verdict,$(PIN_BUILD)/tile.log,pin match)

check-pins-top:
	@mkdir -p $(PIN_BUILD)
	@python3 scripts/check_pin_match.py $(PIN_TOP_LEF) --macro eq_top --bits 56 > $(PIN_BUILD)/top.log 2>&1; \
	    $(call verdict,$(PIN_BUILD)/top.log,pin match)

check-pins-bad:
	@mkdir -p $(PIN_BUILD)
	@python3 scripts/check_pin_match.py $(CHECK_CASES)/pin_match/good.lef --macro pin_demo --bits 3 \
	    > $(PIN_BUILD)/good.log 2>&1; \
	    $(call verdict,$(PIN_BUILD)/good.log,pin match)
	@python3 scripts/check_pin_match.py $(CHECK_CASES)/pin_match/bad.lef --macro pin_demo --bits 3 \
	    > $(PIN_BUILD)/bad.log 2>&1; \
	    $(call must_fail,$(PIN_BUILD)/bad.log,pin match,xr_dout[1] at M4 y 3.936..3.960 but xl_din[1] at M4 y 3.840..3.864)

# ================================================================
# Scan shift
# ================================================================

SCAN_BUILD       = $(CHECK_BUILD)/scan
SCAN_TILE_DEF    ?= $(call latest_def,eq_tile)
SCAN_TOP_DEF     ?= $(call latest_def,eq_top)
SCAN_TILE_REPORT ?= $(BUILD)/eq_tile/reports/3_place_chains.txt
SCAN_MACRO_LEFS  ?= $(BUILD)/eq_tile/views/eq_tile.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call scan_netlist,DEF,NETLIST,MACRO_LEFS)
scan_netlist = DEF=$(1) NETLIST=$(2) MACRO_LEFS='$(3)' \
               $(call pnr_run,scripts/check_scan_shift_netlist.tcl,$(2:.v=.log)) \
               || { tail -5 $(2:.v=.log); echo "scan shift: FAIL, no netlist from $(1)"; exit 1; }

# Traces the chains, writes the bench and shifts every chain
# $(call scan_check,NAME,NETLISTS,TOP,OPTIONS)
scan_check = rm -f $(SCAN_BUILD)/$(1).log $(SCAN_BUILD)/$(1)_sim.log; \
             python3 scripts/check_scan_shift.py $(2) --top $(3) $(4) --bench $(SCAN_BUILD)/$(1)_bench.sv \
                 > $(SCAN_BUILD)/$(1).log 2>&1 \
             && $(call rvt_copy,$(2),$(SCAN_BUILD)/$(1)_rvt.v) \
             && timeout $(CHECK_TIMEOUT) $(call check_sim_netlist,check_scan_shift_bench,\
                    $(SCAN_BUILD)/$(1)_rvt.v $(SCAN_BUILD)/$(1)_bench.sv,\
                    $(KIT_CELL_MODELS) $(SRAM_MODELS),$(SCAN_BUILD)/$(1)_sim.log)

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	@mkdir -p $(SCAN_BUILD)
	@echo "scan shift: eq_tile from $(SCAN_TILE_DEF)"
	@$(call scan_netlist,$(SCAN_TILE_DEF),$(SCAN_BUILD)/eq_tile.v)
	@$(call scan_check,tile,$(SCAN_BUILD)/eq_tile.v,eq_tile,--clock clk --hold rst_n=1 --report $(SCAN_TILE_REPORT)); \
	    $(call verdict,$(SCAN_BUILD)/tile.log $(SCAN_BUILD)/tile_sim.log,scan shift)

# Chains 0 to 31 pass two tiles, so the tile's netlist is needed
check-scan-top: check-scan-tile
	@echo "scan shift: eq_top from $(SCAN_TOP_DEF)"
	@$(call scan_netlist,$(SCAN_TOP_DEF),$(SCAN_BUILD)/eq_top.v,$(SCAN_MACRO_LEFS))
	@$(call scan_check,top,$(SCAN_BUILD)/eq_top.v $(SCAN_BUILD)/eq_tile.v,eq_top,--clock clk --clock aclk --hold rst_n=1 --hold s_axi_aresetn=1); \
	    $(call verdict,$(SCAN_BUILD)/top.log $(SCAN_BUILD)/top_sim.log,scan shift)

# The small stitched netlist passes. One copy holds the scan enable of
# a flop low, which only the shift shows, and one cuts a chain, which
# the trace finds.
SCAN_CASE = $(CHECK_CASES)/scan_shift/stitched.v
SCAN_DEMO = --clock clk --hold rst_n=1

check-scan-bad:
	@mkdir -p $(SCAN_BUILD)
	@$(call scan_check,demo,$(SCAN_CASE),scan_demo,$(SCAN_DEMO)); \
	    $(call verdict,$(SCAN_BUILD)/demo.log $(SCAN_BUILD)/demo_sim.log,scan shift)
	@sed 's/\.SE(scan_en_late)/.SE(tie_low)/' $(SCAN_CASE) > $(SCAN_BUILD)/demo_enable.v
	@$(call scan_check,demo_enable,$(SCAN_BUILD)/demo_enable.v,scan_demo,$(SCAN_DEMO)); \
	    $(call must_fail,$(SCAN_BUILD)/demo_enable.log $(SCAN_BUILD)/demo_enable_sim.log,scan shift,chain 0 shows the pattern after 4 cycles)
	@sed 's/\.SI(q1_buf)/.SI(tie_low)/' $(SCAN_CASE) > $(SCAN_BUILD)/demo_cut.v
	@$(call scan_check,demo_cut,$(SCAN_BUILD)/demo_cut.v,scan_demo,$(SCAN_DEMO)); \
	    $(call must_fail,$(SCAN_BUILD)/demo_cut.log $(SCAN_BUILD)/demo_cut_sim.log,scan shift,chain 0 stops after 2 flops)

# ================================================================
# Back rotation mutant
# ================================================================

# The sum of q_i is rounded as (x + 256) >>> 9, and 256 has no bits
# below bit 8, so bit 7 of x never reaches shifted_i. Holding bit 8
# moves the rounding, which the bad input shows.
MUTANT_BUILD    = $(CHECK_BUILD)/mutant
MUTANT_PACKAGE  = rtl/eq_pkg.sv
MUTANT_SOURCE   = rtl/tile_back_rotate.sv

# $(call mutant_check,BIT)
mutant_check = rm -f $(MUTANT_BUILD)/bit_$(1)*.log; \
               python3 scripts/mutate_back_rotate.py $(MUTANT_SOURCE) --bit $(1) \
                   -o $(MUTANT_BUILD)/bit_$(1).sv > $(MUTANT_BUILD)/bit_$(1)_mutate.log 2>&1 \
               && timeout $(CHECK_TIMEOUT) $(call check_equiv_mutant,tile_back_rotate,$(MUTANT_PACKAGE) $(MUTANT_SOURCE),\
                      $(MUTANT_PACKAGE) $(MUTANT_BUILD)/bit_$(1).sv,$(MUTANT_BUILD)/bit_$(1),$(MUTANT_BUILD)/bit_$(1)_equiv.log)

check-mutant-back-rotate:
	@mkdir -p $(MUTANT_BUILD)
	@echo "mutant equivalence: tile_back_rotate, bit 7 of the q_i difference held at 1"
	@$(call mutant_check,7); \
	    $(call verdict,$(MUTANT_BUILD)/bit_7_mutate.log $(MUTANT_BUILD)/bit_7_equiv.log,mutant equivalence)

check-mutant-back-rotate-bad:
	@mkdir -p $(MUTANT_BUILD)
	@echo "mutant equivalence: tile_back_rotate, bit 8 of the q_i difference held at 1"
	@$(call mutant_check,8); \
	    $(call must_fail,$(MUTANT_BUILD)/bit_8_mutate.log $(MUTANT_BUILD)/bit_8_equiv.log,mutant equivalence,not equivalent)
