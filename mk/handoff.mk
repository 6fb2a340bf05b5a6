# LIBERTY MODELS AGAINST THE NETLIST
# Each corner's two models are compared in their own session with the final
# database, the SDC and the SPEF that they were written from, and a small top
# then reads them as an integrator would. ARCS_MODELS=DIR checks models kept
# elsewhere against the same database.
ARCS_MODELS ?= $(HANDOFF)
ARCS_TOLERANCE ?=
STA = sta -no_init -exit
.PHONY: handoff-check
handoff-check: $(HANDOFF_ODB) $(HANDOFF_SDC) flow/handoff/port_arcs.tcl flow/handoff/top_read.tcl tests/cases/handoff_top.v \
  $(foreach corner,SS TT FF,$(ARCS_MODELS)/prse_$(corner).lib $(ARCS_MODELS)/prse_$(corner)_min.lib $(HANDOFF)/prse_$(corner).spef)
	@mkdir -p $(LOGS)
	@status=0; for corner in SS TT FF; do \
	  ARCS_CORNER=$$corner ARCS_DATABASE=$(HANDOFF_ODB) ARCS_SDC=$(HANDOFF_SDC) ARCS_SPEF=$(HANDOFF)/prse_$$corner.spef \
	    ARCS_LIBERTY=$(ARCS_MODELS)/prse_$$corner.lib ARCS_MIN_LIBERTY=$(ARCS_MODELS)/prse_$${corner}_min.lib \
	    ARCS_TOLERANCE=$(ARCS_TOLERANCE) \
	    timeout 3600 $(OPENROAD) flow/handoff/port_arcs.tcl > $(LOGS)/port_arcs_$$corner.log 2>&1 || status=1; \
	  grep '^port_arcs:' $(LOGS)/port_arcs_$$corner.log || { echo "port_arcs: FAIL $$corner gave no verdict"; status=1; }; \
	  TOP_CORNER=$$corner TOP_LIBERTY=$(ARCS_MODELS)/prse_$$corner.lib TOP_MIN_LIBERTY=$(ARCS_MODELS)/prse_$${corner}_min.lib \
	    TOP_NETLIST=tests/cases/handoff_top.v \
	    timeout 600 $(STA) flow/handoff/top_read.tcl > $(LOGS)/top_read_$$corner.log 2>&1 || status=1; \
	  grep '^top_read:' $(LOGS)/top_read_$$corner.log || { echo "top_read: FAIL $$corner gave no verdict"; status=1; }; \
	done; exit $$status
