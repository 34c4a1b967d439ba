# ----------------------------------------------------------------
# check_equiv.mk
# Equivalence command lines of the project's own checks
# ----------------------------------------------------------------

CHECK_EQUIV_BUDGET ?= 600

# $(call check_equiv_mutant,TOP,ORIGINAL_FILES,MUTANT_FILES,FOLDER,LOG)
# The mutant is synthesized and paired register by register with the
# original RTL. Only an exit of 0 from eqcheck passes.
check_equiv_mutant = env THREADS=$(CHECK_THREADS) EQUIV_BUDGET_S=$(CHECK_EQUIV_BUDGET) \
                         tools/mutant_equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(LIBS_SS)' > $(5) 2>&1
