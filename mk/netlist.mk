# ============================================================================
# netlist.mk : four-state and scan flush netlist simulations
# ============================================================================

NETLIST_SIM   := $(if $(PYTHON),$(PYTHON),python3) scripts/netlist_sim.py

.PHONY: fourstate fourstate-synth fourstate-placed scan-flush scan-flush-placed

# Final netlists
# The finish stage writes final.v beside 12_finish.odb and final.odb, with
# tap and filler cells left out.
fourstate: build/gsu_top/12_finish.odb build/gsu_channel/12_finish.odb
	$(NETLIST_SIM) fourstate --top-netlist build/gsu_top/final.v --channel-netlist build/gsu_channel/final.v

# The chains are listed at global placement and again by the tree stage,
# which re-orders them by clock leaf. Repair after the tree keeps their order
# and may only add buffers on the scan nets.
scan-flush: build/gsu_channel/12_finish.odb build/gsu_top/12_finish.odb
	$(NETLIST_SIM) scan-flush --stage final

# Synthesized netlists, for RTL changes ahead of a layout
fourstate-synth: build/gsu_top/1_synth.v build/gsu_channel/1_synth.v
	$(NETLIST_SIM) fourstate --top-netlist build/gsu_top/1_synth.v --channel-netlist build/gsu_channel/1_synth.v

# Stitched netlists after detailed placement, written from each level's
# 8_detail_place.odb. These targets name no prerequisite, because a rebuild of
# the top's placement would ask for the routed partition views. The databases
# come from make place-channel place-top BLOCK_VIEWS_FROM=placed, and the
# script fails where one is missing.
fourstate-placed:
	$(NETLIST_SIM) fourstate --stage 8_detail_place

scan-flush-placed:
	$(NETLIST_SIM) scan-flush --stage 8_detail_place
