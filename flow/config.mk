# DESIGN
export DESIGN_NAME = prse
export DESIGN_NICKNAME = prse
export PLATFORM = asap7
export PRSE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export PRSE_FLOW = $(PRSE_ROOT)/flow
export VERILOG_FILES ?= $(addprefix $(PRSE_ROOT)/,$(shell cd $(PRSE_ROOT) && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export SDC_FILE = $(PRSE_FLOW)/prse_flow.sdc
export PRSE_SDC = $(SDC_FILE)

# MACROS
export PRSE_MACROS = fakeram7_2048x39 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(PRSE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PRSE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# Each corner carries the macros' typical views, which the SDC derates per corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(PRSE_FLOW)/synth.mk
include $(PRSE_FLOW)/floorplan.mk
include $(PRSE_FLOW)/place.mk
include $(PRSE_FLOW)/cts.mk
include $(PRSE_FLOW)/route.mk
