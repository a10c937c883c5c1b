# ==============================================================================
# flow/config.mk: synthesis settings for the combiner
# ==============================================================================

export DESIGN_NAME      = combiner
export DESIGN_NICKNAME  = combiner
export PLATFORM         = ihp-sg13g2

export PROJECT_ROOT    ?= $(CURDIR)
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/combiner_flow.sdc
export TERMS           ?= 5
export VERILOG_TOP_PARAMS = TERMS $(TERMS)

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS   = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS    = slow fast
export LIB_FILES  = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 0
export SYNTH_MEMORY_MAX_BITS = 4096
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 7520
export SYNTH_REPEATABLE_BUILD = 1
export NUM_CORES           ?= 4
