# LIBERTY MODELS AGAINST THE NETLIST
# Each corner's model is compared in its own session with the final database,
# the SDC and the SPEF that it was written from. ARCS_MODELS=DIR checks models
# kept elsewhere against the same database.
ARCS_MODELS ?= $(HANDOFF)
ARCS_TOLERANCE ?=
.PHONY: handoff-check
handoff-check: $(HANDOFF_ODB) $(HANDOFF_SDC) \
  $(foreach corner,SS TT FF,$(ARCS_MODELS)/prse_$(corner).lib $(HANDOFF)/prse_$(corner).spef)
	@mkdir -p $(LOGS)
	@status=0; for corner in SS TT FF; do \
	  ARCS_CORNER=$$corner ARCS_DATABASE=$(HANDOFF_ODB) ARCS_SDC=$(HANDOFF_SDC) ARCS_SPEF=$(HANDOFF)/prse_$$corner.spef \
	    ARCS_LIBERTY=$(ARCS_MODELS)/prse_$$corner.lib ARCS_TOLERANCE=$(ARCS_TOLERANCE) \
	    timeout 3600 $(OPENROAD) flow/handoff/port_arcs.tcl > $(LOGS)/port_arcs_$$corner.log 2>&1 || status=1; \
	  grep '^port_arcs:' $(LOGS)/port_arcs_$$corner.log || { echo "port_arcs: FAIL $$corner gave no verdict"; status=1; }; \
	done; exit $$status
