SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# Every stage writes under WORK and saves its database there, so that a stage
# can be rerun alone.
WORK ?= build/prse

ROOT := $(CURDIR)
export PRSE_FLOW := $(ROOT)/flow
WORK_PATH := $(abspath $(WORK))
RESULTS := $(WORK_PATH)/results/asap7/prse/base
LOGS := $(WORK_PATH)/logs/asap7/prse/base
KEYS := $(WORK_PATH)/keys
FINAL_ODB := $(RESULTS)/6_final.odb

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PDN_STANDIN ?=
PDN_SCRIPT := $(firstword $(wildcard flow/pdn.tcl) $(PDN_STANDIN))

# The flow's own steps run one at a time (-j1), also when the test runs beside them.
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin. Synthesis maps to LVT alone: with all three Vts,
# ABC took SLVT for 36% of the cells, over the specification's 35%, and RVT
# where LVT was as small and faster. The resizer then chooses Vt by slack.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK_PATH) PRSE_ROOT=$(ROOT) \
  VERILOG_FILES="$(abspath $(RTL))" PDN_TCL=$(abspath $(PDN_SCRIPT)) \
  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS)

OPENROAD = openroad -threads $(THREADS) -no_init -exit

# Detailed routing, the post-route ECO and the final stage run alone on ROUTE_THREADS. The flow
# repeats exactly at a fixed thread count for each stage: 8 up to global route and 12 after it
# made the fourth and fifth passes' figures. THREADS=N on the command line sets every stage.
ROUTE_THREADS ?= 12

# KEYS
# Each stage has a key file that lists the checksums of its own inputs and the
# settings given here. The file is rewritten only when that content changes, so
# a stage is redone when its inputs change and not when a file is only touched.
SDC_INPUTS = flow/prse_flow.sdc flow/prse_func.sdc flow/prse_macro_derate.sdc
SYNTH_INPUTS = $(RTL) flow/config.mk flow/synth.mk $(SDC_INPUTS)
FLOORPLAN_INPUTS = flow/floorplan.mk flow/setup.tcl flow/floorplan.tcl flow/scan.tcl \
  flow/hooks/post_floorplan.tcl flow/hooks/macro_place.tcl flow/hooks/io_constraints.tcl \
  $(PDN_SCRIPT) $(wildcard flow/scripts/*.tcl)
PLACE_INPUTS = flow/place.mk flow/setup.tcl flow/scan.tcl flow/eco.tcl \
  flow/hooks/post_global_place_skip_io.tcl flow/hooks/post_global_place.tcl \
  flow/hooks/post_resize.tcl flow/hooks/post_detail_place.tcl
CTS_INPUTS = flow/cts.mk flow/setup.tcl flow/clock.tcl flow/eco.tcl $(SDC_INPUTS) \
  flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl
ROUTE_INPUTS = flow/route.mk
FINAL_INPUTS = flow/route.mk flow/hooks/pre_final_report.tcl

# Each make writes its own temporary file, and the key is replaced by a rename, so that makes that
# run side by side (make signoff runs several) never read a key half written: a shared temporary
# file once made two of them see changed inputs and start the flow again.
define key_rule
$(KEYS)/$(1).key: FORCE
	@mkdir -p $(KEYS)
	@new=$$$$(mktemp $$@.XXXXXX); { sha256sum $(2); echo "$(3)"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call key_rule,synth,$(SYNTH_INPUTS),$(RTL) | $(SYNTH_DONT_USE) | $(FLOW_HOME)))
$(eval $(call key_rule,floorplan,$(FLOORPLAN_INPUTS),$(PDN_SCRIPT)))
$(eval $(call key_rule,place,$(PLACE_INPUTS),))
$(eval $(call key_rule,cts,$(CTS_INPUTS),$(PRSE_CLOCK_TREE)))
$(eval $(call key_rule,route,$(ROUTE_INPUTS),))
$(eval $(call key_rule,final,$(FINAL_INPUTS),))

.PHONY: FORCE
FORCE:

# STAGES
.PHONY: synth floorplan place-global place cts global-route route final

synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(KEYS)/synth.key
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(KEYS)/floorplan.key
	@test -n "$(PDN_SCRIPT)" || { echo "flow/pdn.tcl is missing: give PDN_STANDIN=FILE"; exit 1; }
	$(ORFS) do-floorplan

place-global: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(KEYS)/place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(KEYS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# PRSE_CLOCK_TREE=designed builds the planned trunk and H-tree (flow/cts.mk).
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(KEYS)/cts.key
	$(ORFS) do-cts

# Detailed routing is judged at global route first: 'make global-route', then
# read the overflow and timing before 'make route'.
global-route: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(KEYS)/route.key
	$(ORFS) do-5_1_grt

# The routed, filled database goes through the post-route ECO (mk/eco.mk), which
# writes 5_route.odb for the final stage.
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

include mk/eco.mk

final: $(RESULTS)/6_final.odb
$(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb: private THREADS = $(ROUTE_THREADS)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(KEYS)/final.key
	$(ORFS) do-finish do-gds

# CHECKS
.PHONY: check-placed ci-flow core-size

floorplan_setting = $(shell sed -n 's/^export $(1) = //p' flow/floorplan.mk)

core-size: $(RESULTS)/1_synth.odb
	PRSE_ODB=$< PRSE_GROWTH=$(call floorplan_setting,PRSE_GROWTH) \
	  PRSE_UTILIZATION=$(call floorplan_setting,PRSE_UTILIZATION) $(OPENROAD) flow/size_core.tcl

# Global placement is not legal yet, so the keep-out and legality checks wait
# for the detailed placement (LEGAL=1).
# CHECK_STAGE=final judges a routed database's utilization against the target itself.
CHECK_ODB ?= $(RESULTS)/3_place.odb
LEGAL ?= 1
CHECK_STAGE ?= placed
# Logs of the checks that run on more than one database carry CHECK_TAG in their names.
CHECK_TAG ?=
check-placed: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	PRSE_ROOT=$(ROOT) PRSE_ODB=$(CHECK_ODB) PRSE_LEGAL=$(LEGAL) PRSE_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/check_placed.tcl \
	  2>&1 | tee $(LOGS)/check_placed$(CHECK_TAG).log; exit $${PIPESTATUS[0]}

ci-flow: place-global
	$(MAKE) --no-print-directory check-placed CHECK_ODB=$(RESULTS)/3_3_place_gp.odb LEGAL=0

# POWER GRID
.PHONY: bumps early-ir ir-maps
bumps: $(RESULTS)/2_floorplan.odb
	BUMP_DATABASE=$(RESULTS)/2_4_floorplan_pdn.odb BUMP_FILE=signoff/prse_bumps.toml $(OPENROAD) flow/scripts/write_bumps.tcl

early-ir: $(RESULTS)/2_floorplan.odb signoff/prse_bumps.toml
	IR_DATABASE=$(RESULTS)/2_4_floorplan_pdn.odb IR_BUMPS=signoff/prse_bumps.toml IR_DIR=$(WORK_PATH)/early_ir $(OPENROAD) flow/early_ir.tcl
	python3 flow/scripts/ir_map.py --bumps signoff/prse_bumps.toml --step 4.5 --title "early, 1.25 times the estimate: " \
	  --output $(WORK_PATH)/early_ir $(WORK_PATH)/early_ir/VDD.voltage.csv $(WORK_PATH)/early_ir/VSS.voltage.csv

ir-maps:
	$(IR_MAP_PYTHON) flow/scripts/ir_map.py --bumps signoff/prse_bumps.toml --title "signoff: " \
	  --output $(WORK_PATH)/ir_maps build/signoff/prse/ir/VDD.voltage.csv build/signoff/prse/ir/VSS.voltage.csv

# OWN CHECKS AND PICTURES
.PHONY: vt-share placement-png utilization layout-png
# The final database drawn twice: macros, cells by unit, clock tree and pins in layout.png, and the
# metal of its DEF in layout_metal.png. FINAL_ODB=FILE draws another build's database, whose DEF
# must lie beside it.
layout-png: $(FINAL_ODB)
	@mkdir -p $(WORK_PATH)
	PLACE_DATABASE=$(FINAL_ODB) PLACE_CSV=$(WORK_PATH)/layout.csv $(OPENROAD) flow/checks/dump_placement.tcl
	$(IR_MAP_PYTHON) flow/checks/placement_png.py $(WORK_PATH)/layout.csv $(WORK_PATH)/layout.png \
	  --title "final database, $(notdir $(FINAL_ODB))"
	klayout -zz -r flow/checks/layout_png.py -rd def=$(FINAL_ODB:.odb=.def) -rd png=$(WORK_PATH)/layout_metal.png -rd size=900

# The specification's outline is 1.2 times as tall as wide.
utilization: $(CHECK_ODB)
	UTILIZATION_DATABASE=$(CHECK_ODB) PRSE_UTILIZATION=$(call floorplan_setting,PRSE_UTILIZATION) PRSE_ASPECT=1.2 \
	  $(OPENROAD) flow/checks/utilization.tcl

vt-share: $(CHECK_ODB)
	VT_DATABASE=$(CHECK_ODB) $(OPENROAD) flow/checks/vt_share.tcl

placement-png: $(CHECK_ODB)
	@mkdir -p $(WORK_PATH)
	PLACE_DATABASE=$(CHECK_ODB) PLACE_CSV=$(WORK_PATH)/placement.csv $(OPENROAD) flow/checks/dump_placement.tcl
	$(IR_MAP_PYTHON) flow/checks/placement_png.py $(WORK_PATH)/placement.csv $(WORK_PATH)/placement.png --title "placement, $(notdir $(CHECK_ODB))"

# CLOCK TREE CHECK
# One session a corner, because several loaded corners mix their views.
CLOCK_SPEF ?=
.PHONY: clock-check
clock-check: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	@status=0; for corner in ss tt ff; do \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$(CHECK_ODB) CLOCK_SDC=flow/prse_func.sdc CLOCK_SPEF=$(CLOCK_SPEF) \
	    timeout 1800 $(OPENROAD) flow/checks/clock_tree.tcl > $(LOGS)/clock_tree_$$corner$(CHECK_TAG).log 2>&1 || status=1; \
	  grep '^clock_tree:' $(LOGS)/clock_tree_$$corner$(CHECK_TAG).log; \
	done; exit $$status

# STREAM PORTS AGAINST THE NEIGHBOURS' CLOCK
# SS runs first, since TT and FF scale the neighbours' latency by its mean arrival.
STREAM_SPEF ?=
.PHONY: stream-ports
stream-ports: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	@status=0; for corner in ss tt ff; do \
	  STREAM_CORNER=$$corner STREAM_DATABASE=$(CHECK_ODB) STREAM_SDC=flow/prse_func.sdc STREAM_SPEF=$(STREAM_SPEF) \
	    STREAM_MEAN_FILE=$(LOGS)/stream_ports_ss_mean$(CHECK_TAG).txt \
	    timeout 1800 $(OPENROAD) flow/checks/stream_ports.tcl > $(LOGS)/stream_ports_$$corner$(CHECK_TAG).log 2>&1 || status=1; \
	  grep '^stream_ports:' $(LOGS)/stream_ports_$$corner$(CHECK_TAG).log; \
	done; exit $$status

# SIMULATION CHECKS
.PHONY: scan-shift four-state simulator-cases
NETLIST ?= $(RESULTS)/6_final.v
scan-shift:
	BUILD=$(WORK_PATH)/scan tests/scan/run.sh $(NETLIST)

four-state:
	BUILD=$(WORK_PATH)/four_state tests/four_state/run.sh

# Small cases of constructs that the benches use and that some simulator versions break
# (runs/bench.rst), each in Verilator and in Icarus.
simulator-cases:
	BUILD=$(WORK_PATH)/simulator tests/simulator/run.sh

# Stood in for the rtl check's random item on dispatch's small-product operands (see the script)
# while that item failed, and is not part of make signoff since the item passes with
# SYNTH_OPT_HIER. That synthesis removes the operand bits that the correlator ties to 0, which the
# script takes as missing registers, so it runs on netlists without it (the sixth pass, 7b1cf73).
# The same cones with one gate inverted must fail.
LIBERTY_TT := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_*.lib*
.PHONY: dispatch-products
dispatch-products:
	python3 flow/checks/dispatch_products.py $(NETLIST) --liberty '$(LIBERTY_TT)'
	@if python3 flow/checks/dispatch_products.py $(NETLIST) --liberty '$(LIBERTY_TT)' --trials 200 --mutate; then \
	  echo "dispatch_products: FAIL: the mutated netlist passed"; exit 1; \
	else echo "dispatch_products: the mutated netlist fails, as it must"; fi

# Dispatch's small products in a case of their own, synthesized with the block's settings, scan
# flops swapped in, and judged by the rtl check alone.
RTL_RANDOM_WORK ?= build/rtl_random
RTL_RANDOM_CASE ?= $(ROOT)/tests/cases/rtl_random
RTL_RANDOM_CONFIG ?= tests/cases/rtl_random/rtl_random.toml
.PHONY: rtl-random-case
rtl-random-case:
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/tests/cases/rtl_random/config.mk \
	  WORK_HOME=$(abspath $(RTL_RANDOM_WORK)) PRSE_ROOT=$(ROOT) RTL_RANDOM_CASE=$(RTL_RANDOM_CASE) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(THREADS) do-yosys-canonicalize do-yosys do-1_synth
	CASE_RESULTS=$(abspath $(RTL_RANDOM_WORK))/results/asap7/rtl_random/base \
	  $(OPENROAD) $(RTL_RANDOM_CASE)/scan.tcl
	signoff run $(RTL_RANDOM_CONFIG) --only rtl -D work=$(RTL_RANDOM_WORK) --out $(RTL_RANDOM_WORK)/signoff

# TESTS
# The README's test command: sign-off of the sources and bench, the four-state reset check, the
# flow through global placement with its own check, and the early sign-off of the placed database.
# The source checks run beside synthesis and placement.
.PHONY: test test-sources
test:
	$(MAKE) --no-print-directory -j2 test-sources ci-flow
	signoff run signoff/prse.toml --early $(RESULTS)/3_3_place_gp.odb

test-sources:
	signoff run signoff/prse.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory four-state

# SIGN-OFF
# Everything from the RTL to GDS, then two lines side by side:
#  - the block (flow/scripts/signoff_block.sh): the sign-off command on the final database; with its
#    parasitics, the clock and stream-port checks; then the IR hot-spot ECO on its IR map; the
#    ECO's own sign-off beside the hand-off views written from the ECO's database, their check, and
#    the clock and stream-port checks of that database with the views' extraction;
#  - the project's own checks on the final database and netlist that need no parasitics.
# Every step runs, and the target fails if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_SPEF = $(ROOT)/build/signoff/prse/parasitics/SS.spef
.PHONY: signoff signoff-block signoff-own
signoff: $(FINAL_ODB)
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-block signoff-own

signoff-block: $(FINAL_ODB)
	@mkdir -p $(LOGS)
	MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) LOGS=$(LOGS) FINAL_ODB=$(FINAL_ODB) IR_ECO_ODB=$(IR_ECO_ODB) \
	  IR_ECO_GDS=$(IR_ECO_GDS) IR_ECO=$(IR_ECO) SIGNOFF_SPEF=$(SIGNOFF_SPEF) HANDOFF=$(HANDOFF) \
	  flow/scripts/signoff_block.sh

signoff-own: $(FINAL_ODB)
	@status=0; \
	$(MAKE) --no-print-directory layout-png THREADS=4 || status=1; \
	$(MAKE) --no-print-directory utilization CHECK_ODB=$(FINAL_ODB) THREADS=4 || status=1; \
	$(MAKE) --no-print-directory vt-share CHECK_ODB=$(FINAL_ODB) THREADS=4 || status=1; \
	$(MAKE) --no-print-directory check-placed CHECK_ODB=$(FINAL_ODB) CHECK_STAGE=final CHECK_TAG=_final THREADS=4 || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The Liberty views are written one corner a session, from the constraints
# without the driving cell, which write_timing_model would add to every arc.
# timing_model.tcl also takes the output load off, which the tables would count twice.
# Each corner has a late model for the top's setup (prse_SS.lib) and a min model
# for its hold (prse_SS_min.lib), written in the same session.
# HANDOFF_SPEF=FILE replaces the extraction with sign-off's parasitics, and a % in
# FILE stands for the corner.
# HANDOFF_ODB and HANDOFF_GDS give another database than the final one (make signoff gives the
# IR ECO's).
HANDOFF := $(WORK_PATH)/handoff
HANDOFF_SDC := $(WORK_PATH)/objects/asap7/prse/base/prse_views.sdc
HANDOFF_SPEF ?=
HANDOFF_ODB ?= $(FINAL_ODB)
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
# The IR map data: sign-off's ir output of the same database (make signoff gives the ECO's).
HANDOFF_IR ?= build/signoff/prse/ir

.PHONY: handoff
.PHONY: handoff-views
handoff: handoff-views $(foreach net,VDD VSS,$(HANDOFF)/ir/$(net).voltage.csv $(HANDOFF)/ir/$(net).ir.png)
handoff-views: $(addprefix $(HANDOFF)/,prse.gds prse.lef prse.v prse_pg.v prse.sdc) \
  $(foreach corner,SS TT FF,$(HANDOFF)/prse_$(corner).lib $(HANDOFF)/prse_$(corner)_min.lib $(HANDOFF)/prse_$(corner).spef)

# Each pin's static voltage at the power virus's power, TT, fed at the bumps, and its map.
$(HANDOFF)/ir/%.voltage.csv: $(HANDOFF_IR)/%.voltage.csv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ir/%.ir.png: $(HANDOFF)/ir/%.voltage.csv flow/scripts/ir_map.py
	$(IR_MAP_PYTHON) flow/scripts/ir_map.py --bumps signoff/prse_bumps.toml --title "hand-off: " --output $(@D) $<

$(RESULTS)/6_final.gds $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb

$(HANDOFF)/prse.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/prse.sdc: $(RESULTS)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/prse.lef: $(HANDOFF_ODB) flow/handoff/abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_DATABASE=$< HANDOFF_LEF=$@ $(OPENROAD) flow/handoff/abstract.tcl

$(HANDOFF)/prse.v $(HANDOFF)/prse_pg.v &: $(HANDOFF_ODB) flow/handoff/netlist.tcl
	@mkdir -p $(@D)
	HANDOFF_DATABASE=$< HANDOFF_DIR=$(@D) $(OPENROAD) flow/handoff/netlist.tcl

$(HANDOFF_SDC): flow/prse_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# prse_SS_min.lib also matches prse_%.lib, but make takes the shorter stem, SS.
$(HANDOFF)/prse_%.lib $(HANDOFF)/prse_%_min.lib $(HANDOFF)/prse_%.spef: $(HANDOFF_ODB) $(HANDOFF_SDC) flow/handoff/timing_model.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_CORNER=$* HANDOFF_DATABASE=$< HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(@D) HANDOFF_SPEF=$(subst %,$*,$(HANDOFF_SPEF)) \
	  $(OPENROAD) flow/handoff/timing_model.tcl 2>&1 | tee $(LOGS)/handoff_$*.log; exit $${PIPESTATUS[0]}

include mk/handoff.mk
include mk/ir_eco.mk

.PHONY: clean
clean:
	rm -rf $(WORK_PATH)
