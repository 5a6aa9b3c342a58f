# ============================================================================
# config.mk : ORFS synthesis settings for isq on ASAP7
# ============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = isq
export DESIGN_NICKNAME  = isq

# ---- sources ---------------------------------------------------------------
export VERILOG_FILES    = $(ISQ_RTL_FILES)
export SDC_FILE         = $(ISQ_ROOT)/flow/isq_func.sdc
# The slang front end reads the package functions that Yosys rejects.
export SYNTH_HDL_FRONTEND = slang

# ---- macros ----------------------------------------------------------------
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# ---- corner and cells ------------------------------------------------------
# LVT is listed first to map flops and clock buffers to LVT and leave SLVT
# for the critical gates. The dont-use list is set in the top-level Makefile,
# because the platform would overwrite a list set here.
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT

# ---- mapping ---------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) is left out because of its slow carry
# chains.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0
