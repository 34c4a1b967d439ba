# ----------------------------------------------------------------
# asap7.mk
# Kit files and cell choices of ASAP7
# ----------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM

TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ================================================================
# Liberty by corner, every Vt
# ================================================================

kit_libs = $(foreach vt,RVT LVT SLVT,\
             $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS = $(call kit_libs,SS)
LIBS_TT = $(call kit_libs,TT)
LIBS_FF = $(call kit_libs,FF)

# ================================================================
# Cell choices
# ================================================================

# Flops without a scan twin (DFFHQx4 has Q only, DFFASRHQNx1 has an
# asynchronous reset), latches and clock gates are never added. The
# RTL instantiates its clock gates.
DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_* ICG*_*

# Synthesis maps to plain flops, which the flow swaps for their scan
# twins, and leaves the delay cells to hold repair. It adds no clock
# gates of its own, so the gates that the RTL places stay usable.
SYNTH_DONT_USE = $(filter-out ICG*_*,$(DONT_USE_CELLS)) SDF*_* HB*_*

export PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_TT LIBS_FF DONT_USE_CELLS

# ================================================================
# Layout streaming
# ================================================================

KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
