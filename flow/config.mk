# ============================================================================
# config.mk : ORFS synthesis settings for isq on asap7
# ============================================================================
# Read by $(FLOW_HOME)/Makefile through DESIGN_CONFIG. The root Makefile
# passes ISQ_ROOT, ISQ_RTL_FILES and the dont-use list, which the platform
# would otherwise overwrite.

export PLATFORM         = asap7
export DESIGN_NAME      = isq
export DESIGN_NICKNAME  = isq

# ---- sources ---------------------------------------------------------------
export VERILOG_FILES    = $(ISQ_RTL_FILES)
export SDC_FILE         = $(ISQ_ROOT)/flow/isq_func.sdc
# slang reads the package functions that Yosys's own reader rejects.
export SYNTH_HDL_FRONTEND = slang

# ---- macros ----------------------------------------------------------------
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# ---- corner and cells ------------------------------------------------------
# Synthesis maps at the slow corner. LVT comes first, so flops and clock
# buffers are LVT and SLVT is left for the critical gates.
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT

# ---- mapping ---------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0
