# IR ECO
# On a copy of the final database, the hot windows' large clock buffers move onto strap crossings
# (SPREAD below), then local ties and bridges join the supply rails at the hot spots of sign-off's IR
# map. IR_ECO_MAP is sign-off's ir output of the final database (signoff run signoff/prse.toml).
IR_ECO := $(WORK_PATH)/ir_eco
IR_ECO_START ?= $(FINAL_ODB)
IR_ECO_MAP ?= build/signoff/prse/ir
IR_ECO_POWER ?= $(dir $(IR_ECO_MAP))power/instances.tsv
IR_ECO_SPOTS ?= 10
IR_ECO_SPREAD_ODB := $(IR_ECO)/prse_spread.odb
IR_ECO_ODB := $(IR_ECO)/prse_ir_eco.odb
IR_ECO_GDS := $(IR_ECO)/prse_ir_eco.gds
IR_ECO_ONLY ?=
IR_ECO_JOBS ?= 4
IR_ECO_SYNTH ?= $(RESULTS)/1_2_yosys.v
# IR_ECO_SHUNTS=1 adds the mid-row shunts beside each window's worst pin (eco/ir/straps.tcl).
IR_ECO_SHUNTS ?= 0
# The maps and the layout pictures need Matplotlib; give the Python that has it when the first on
# PATH has not.
IR_MAP_PYTHON ?= python3

.PHONY: ir-eco ir-eco-signoff
ir-eco: $(IR_ECO_ODB) $(IR_ECO_GDS)

$(IR_ECO_MAP)/%.voltage.csv:
	@echo "ir-eco: $@ is missing; it is sign-off's ir output of $(IR_ECO_START) (signoff run signoff/prse.toml --only ir)"
	@exit 1

$(IR_ECO)/spots.tsv: $(IR_ECO_START) $(IR_ECO_MAP)/VDD.voltage.csv $(IR_ECO_MAP)/VSS.voltage.csv eco/ir/hot_spots.tcl
	@mkdir -p $(@D)
	SPOT_DATABASE=$(IR_ECO_START) SPOT_VOLTAGES=$(IR_ECO_MAP) SPOT_POWER=$(wildcard $(IR_ECO_POWER)) SPOT_COUNT=$(IR_ECO_SPOTS) \
	  SPOT_OUTPUT=$@ $(OPENROAD) eco/ir/hot_spots.tcl
	$(IR_MAP_PYTHON) flow/scripts/ir_map.py --bumps signoff/prse_bumps.toml --title "before the IR ECO: " \
	  --output $(IR_ECO)/maps_before $(IR_ECO_MAP)/VDD.voltage.csv $(IR_ECO_MAP)/VSS.voltage.csv

# The straps and vias go on the spread stage's database (SPREAD below).
$(IR_ECO_ODB): $(IR_ECO)/spots.tsv $(IR_ECO_SPREAD_ODB) eco/ir/straps.tcl
	ECO_DATABASE=$(IR_ECO_SPREAD_ODB) ECO_SPOTS=$< ECO_OUTPUT=$@ ECO_SHUNTS=$(IR_ECO_SHUNTS) $(OPENROAD) eco/ir/straps.tcl 2>&1 | tee $(IR_ECO)/straps.out; \
	  exit $${PIPESTATUS[0]}

# The stream is written by the flow's own GDS step, from a results folder that holds only the ECO's DEF.
$(IR_ECO_GDS): $(IR_ECO_ODB)
	@mkdir -p $(IR_ECO)/orfs/results/asap7/prse/base $(IR_ECO)/orfs/logs/asap7/prse/base
	cp $(IR_ECO)/prse_ir_eco.def $(IR_ECO)/orfs/results/asap7/prse/base/6_final.def
	$(ORFS) WORK_HOME=$(IR_ECO)/orfs do-gds
	cp $(IR_ECO)/orfs/results/asap7/prse/base/6_final.gds $@

# Sign-off of the ECO's database (IR_ECO_ONLY=ir,frozen,... for some groups), then the same windows
# measured on its IR map, and the maps. Every step runs, and the target fails if any did.
ir-eco-signoff: $(IR_ECO_ODB) $(IR_ECO_GDS)
	@status=0; \
	signoff run signoff/prse_ir_eco.toml -j $(IR_ECO_JOBS) --record --out $(IR_ECO)/signoff $(if $(IR_ECO_ONLY),--only $(IR_ECO_ONLY)) \
	  -D start_odb=$(IR_ECO_START) -D eco_odb=$(IR_ECO_ODB) -D eco_gds=$(IR_ECO_GDS) -D synth=$(IR_ECO_SYNTH) || status=1; \
	SPOT_DATABASE=$(IR_ECO_ODB) SPOT_VOLTAGES=$(IR_ECO)/signoff/ir SPOT_WINDOWS=$(IR_ECO)/spots.tsv \
	  SPOT_POWER=$$(ls $(IR_ECO)/signoff/power/instances.tsv 2>/dev/null) SPOT_OUTPUT=$(IR_ECO)/spots_after.tsv \
	  $(OPENROAD) eco/ir/hot_spots.tcl || status=1; \
	$(IR_MAP_PYTHON) flow/scripts/ir_map.py --bumps signoff/prse_bumps.toml --title "after the IR ECO: " \
	  --output $(IR_ECO)/maps_after $(IR_ECO)/signoff/ir/VDD.voltage.csv $(IR_ECO)/signoff/ir/VSS.voltage.csv || status=1; \
	exit $$status

# SPREAD
# The first step of the ECO: the hot windows' large clock buffers move onto strap crossings of the
# final database, and their nets are routed again (eco/ir/spread.tcl). The detailed route peaks near
# 40 GB, as the flow's does. IR_ECO_SPREAD_ROUTE=0 moves them on the old wires, only to judge the
# drop with sign-off's ir group.
IR_ECO_SPREAD_ROUTE ?= 1

.PHONY: ir-eco-spread
ir-eco-spread: $(IR_ECO_SPREAD_ODB)

$(IR_ECO_SPREAD_ODB): private THREADS = $(ROUTE_THREADS)
$(IR_ECO_SPREAD_ODB): $(IR_ECO)/spots.tsv eco/ir/spread.tcl
	SPREAD_DATABASE=$(IR_ECO_START) SPREAD_SPOTS=$< SPREAD_VOLTAGES=$(IR_ECO_MAP) SPREAD_POWER=$(IR_ECO_POWER) \
	  SPREAD_FILL_CELLS="$(ECO_FILL_CELLS)" SPREAD_ROUTE=$(IR_ECO_SPREAD_ROUTE) SPREAD_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" SPREAD_OUTPUT=$@ \
	  $(OPENROAD) eco/ir/spread.tcl 2>&1 | tee $(IR_ECO)/spread.out; exit $${PIPESTATUS[0]}
