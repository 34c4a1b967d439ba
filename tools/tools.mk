# ----------------------------------------------------------------
# tools.mk
# Tool commands and their own options
# ----------------------------------------------------------------

# ================================================================
# Synthesis (gatesyn)
# ================================================================

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Effort, and the weight against leaky cells that keeps SLVT at a
# share that leaves room for repair. SYNTH_EFFORT_<top> and
# SYNTH_LEAK_PRICE_<top> set them for one level.
SYNTH_EFFORT     = high
SYNTH_LEAK_PRICE = 0.2
synth_effort     = $(or $(SYNTH_EFFORT_$(1)),$(SYNTH_EFFORT))
synth_leak_price = $(or $(SYNTH_LEAK_PRICE_$(1)),$(SYNTH_LEAK_PRICE))

# $(call synth_run,TOP,FILES,INCLUDES,SDC,NETLIST,REPORTS,LOG)
synth_run = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_INCLUDES='$(3)' SYNTH_SDC='$(4)' \
            SYNTH_LIBS='$(LIBS_SS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
            SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT='$(call synth_effort,$(1))' \
            SYNTH_LEAK_PRICE='$(call synth_leak_price,$(1))' SYNTH_NETLIST='$(5)' SYNTH_REPORTS='$(6)' \
            $(SYNTH) $(SYNTH_SCRIPT) > $(7) 2>&1

# Words that change what synthesis builds, for the stage stamps
SYNTH_VERSION := $(shell $(SYNTH) --version)
synth_words = $(SYNTH_VERSION) $(call synth_effort,$(1)) $(call synth_leak_price,$(1))

# ================================================================
# Place and route (laypnr)
# ================================================================

PNR        = laypnr -exit -no_init -no_splash
FLOW_HOOKS = tools/hooks

# $(call pnr_run,SCRIPT,LOG)
pnr_run = FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) $(1) > $(2) 2>&1

PNR_VERSION := $(shell $(PNR) --version)

# ================================================================
# Simulation (Poppy) and equivalence (eqcheck)
# ================================================================

SIM   = poppy sim
EQUIV = eqcheck

# $(call equiv_run,TOP,RTL,NETLIST,FOLDER,REMOVED_OUTPUTS,ZERO_INPUTS,CLOCKS)
# Only an exit of 0 from eqcheck passes.
equiv_run = tools/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(LIBS_SS)'
