# ----------------------------------------------------------------
# case_ports.tcl
# Buffer trees on inputs held by case analysis
# ----------------------------------------------------------------

# The router's own repair option; the stock repair skips ports that
# case analysis holds constant, which leaves scan_en and test_mode
# unbuffered.
repair_design -case_ports
