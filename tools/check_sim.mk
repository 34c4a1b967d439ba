# ----------------------------------------------------------------
# check_sim.mk
# Simulator command lines of the project's own checks
# ----------------------------------------------------------------

# $(call check_sim,TOP,FILES,LIBRARY_FILES,LOG)
# Library files only resolve cells and models, they are never tops.
check_sim = $(SIM) $(2) $(addprefix -v ,$(3)) --top $(1) \
            --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(4) 2>&1

# Netlists run without the cells' timing, from unknown flop states
check_sim_netlist = $(call check_sim,$(1),-nospecify $(2),$(3),$(4))
