# POST-ROUTE ECO
# Included after the Makefile's own settings, since it uses key_rule, DONT_USE and OPENROAD.
ECO_DIR := $(WORK_PATH)/eco
ECO_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/cts.mk)
# Setup is repaired to the same margin (flow/eco_route.tcl, REPAIR).
ECO_SETUP_MARGIN := $(ECO_HOLD_MARGIN)
# The trim's hold margin, in ps: the most that sign-off's extraction read below the ECO's on
# the fifth pass's hold paths was 1.2 ps (runs/eco_route.rst), and the trim moves no wire.
ECO_TRIM_MARGIN := 3
ECO_ROUTE_ITERATIONS := $(shell sed -n 's/^export DETAILED_ROUTE_END_ITERATION = //p' flow/route.mk)
# The platform's fill list for the three flavours (FILL_CELLS)
ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
# The tree's leaf buffer (flow/clock.tcl) and sign-off's clock-pin slew limit at typical (ASAP7)
ECO_CLOCK_BUFFER := $(shell sed -n 's/^  variable leaf_buffer //p' flow/clock.tcl)
ECO_CLOCK_SLEW_LIMIT_PS := 60
ECO_ROUTE_ARGS := $(shell sed -n 's/^export DETAILED_ROUTE_ARGS = //p' flow/route.mk | sed 's/$$(DETAILED_ROUTE_END_ITERATION)/$(ECO_ROUTE_ITERATIONS)/')
ECO_INPUTS = mk/eco.mk flow/eco_route.tcl flow/clock.tcl flow/cts.mk flow/route.mk flow/prse_func.sdc flow/prse_shift.sdc flow/hooks/pre_final_report.tcl

$(eval $(call key_rule,eco,$(ECO_INPUTS),$(DONT_USE) | $(ECO_CLOCK_BUFFER) | $(ECO_CLOCK_SLEW_LIMIT_PS)))

.PHONY: eco
eco: $(RESULTS)/5_route.odb

# Five sessions: the measurement of the routed database, the repair with a new route,
# the measurement of that route, a Vt trim of the hold paths that it leaves short, and
# the measurement of the result against the first (flow/eco_route.tcl explains why
# they are apart).
ECO_ENV = ECO_DIR=$(ECO_DIR) PRSE_FLOW=$(ROOT)/flow \
	  ECO_FUNC_SDC=$(ROOT)/flow/prse_func.sdc ECO_SHIFT_SDC=$(ROOT)/flow/prse_shift.sdc \
	  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DONT_USE="$(DONT_USE)" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_CLOCK_SLEW_LIMIT_PS=$(ECO_CLOCK_SLEW_LIMIT_PS) \
	  ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_ROUTED=$(ECO_DIR)/routed.odb \
	  ECO_TRIM_MARGIN=$(ECO_TRIM_MARGIN) ECO_TRIMMED=$(ECO_DIR)/trimmed.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(KEYS)/eco.key
	@mkdir -p $(ECO_DIR) $(LOGS)
	rm -f $(ECO_DIR)/before.* $(ECO_DIR)/routed.* $(ECO_DIR)/after.* $(ECO_DIR)/trimmed.* $(ECO_DIR)/routed*.odb $(ECO_DIR)/drc.rpt* $(ECO_DIR)/detailed_route_*.log
	$(ECO_ENV) ECO_PHASE=measure ECO_NAME=before ECO_INPUT=$< \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_4_eco_before.log; exit $${PIPESTATUS[0]}
	$(ECO_ENV) ECO_PHASE=repair ECO_BEFORE=before ECO_INPUT=$< \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_5_eco_repair.log; exit $${PIPESTATUS[0]}
	$(ECO_ENV) ECO_PHASE=measure ECO_NAME=routed ECO_INPUT=$(ECO_DIR)/routed.odb \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_6_eco_routed.log; exit $${PIPESTATUS[0]}
	$(ECO_ENV) ECO_PHASE=trim ECO_BEFORE=routed ECO_INPUT=$(ECO_DIR)/routed.odb \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_7_eco_trim.log; exit $${PIPESTATUS[0]}
	$(ECO_ENV) ECO_PHASE=measure ECO_NAME=after ECO_BEFORE=before ECO_INPUT=$(ECO_DIR)/trimmed.odb ECO_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_8_eco_after.log; exit $${PIPESTATUS[0]}
