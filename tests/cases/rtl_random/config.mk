export DESIGN_NAME ?= prse_small_case
export DESIGN_NICKNAME = rtl_random
export PLATFORM = asap7
export PRSE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../../..)
export PRSE_FLOW = $(PRSE_ROOT)/flow
export RTL_RANDOM_CASE ?= $(PRSE_ROOT)/tests/cases/rtl_random
export VERILOG_FILES ?= $(RTL_RANDOM_CASE)/prse_small_case.sv $(RTL_RANDOM_CASE)/prse_small_products.sv
export SDC_FILE ?= $(RTL_RANDOM_CASE)/prse_small_case.sdc

# The block's macro views are read at synthesis too, so that the Liberty set is the block's.
export PRSE_MACROS = fakeram7_2048x39 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(PRSE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PRSE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(PRSE_FLOW)/synth.mk
