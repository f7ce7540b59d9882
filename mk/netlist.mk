# ============================================================================
# netlist.mk : four-state and scan flush netlist simulations
# ============================================================================

NETLIST_SIM   := $(if $(PYTHON),$(PYTHON),python3) scripts/netlist_sim.py

# The chains are stitched in global placement, which also writes their listing
SCAN_STAGE    ?= 7_global_place

.PHONY: fourstate scan-flush

fourstate: build/gsu_top/1_synth.v build/gsu_channel/1_synth.v
	$(NETLIST_SIM) fourstate

scan-flush: build/gsu_channel/$(SCAN_STAGE).odb build/gsu_top/$(SCAN_STAGE).odb
	$(NETLIST_SIM) scan-flush --stage $(SCAN_STAGE)
