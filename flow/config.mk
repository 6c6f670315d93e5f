# ------------------------------------------------------------------------------
# config.mk               ORFS settings for the FMUX synthesis
# ------------------------------------------------------------------------------

FMUX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

FMUX_LEVEL               ?= fmux
export PLATFORM           = ihp-sg13g2
export DESIGN_NAME        = $(FMUX_LEVEL)
export DESIGN_NICKNAME    = $(FMUX_LEVEL)
FMUX_RTL                 ?= $(wildcard $(FMUX_ROOT)/rtl/*.v)
export VERILOG_FILES      = $(FMUX_RTL)
export SDC_FILE           = $(FMUX_ROOT)/constraints/fmux.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Libraries and macros
# ------------------------------------------------------------------------------

export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Map at the slow corner, where the sign-off paths are judged, to a copy of
# its library without the wire-load models. ABC's scripts buffer and size
# with them (stime -c, buffer -c, upsize -c, dnsize -c), and the library
# picks its model by design area. For this flat block that is the largest
# one, 141 um of wire for a single load, so ABC buffered nearly every net
# (41,734 buf_1 and 7,959 larger buffers in r12).
SYNTH_LIB              = $(WORK_HOME)/synth_lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FILES       = $(SYNTH_LIB) $(ADDITIONAL_LIBS)

$(SYNTH_LIB): $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(dir $@)
	sed -e '/^  wire_load/,/^  }/d' -e '/default_wire_load/d' $< > $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The area script, which maps for delay as well, gives faster logic on this
# kit than the stock delay script.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 9114

# Flat, with each register named after its RTL signal (the stock script
# renames them before mapping), which the equivalence proof relies on. The
# slang front end drops the wrappers' assertions, and chformal removes any
# $check cell that is left.
export SYNTH_HIERARCHICAL     = 0
