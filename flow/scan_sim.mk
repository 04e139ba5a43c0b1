# Scan shift simulation of both levels

SCAN_SIM_BUILD ?= build/scan_sim
TILE_NETLIST ?= $(TILE_BUILD)/final.v
TOP_NETLIST ?= $(TOP_BUILD)/final.v
TOP_NETLIST_DB ?= $(TOP_BUILD)/4_place.odb
SCAN_SIM_MODELS ?= tb/models/fakeram_256x64.sv
SCAN_SIM_JOBS ?= 3
SCAN_SIM = $(TIMED) python3 scripts/scan_sim.py --jobs $(SCAN_SIM_JOBS)

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-test scan-sim-netlist

# The netlists are not prerequisites, so that a missing one fails the run instead of starting the flow.
scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile:
	@echo "== scan shift simulation of the tile, $(TILE_NETLIST)"
	$(SCAN_SIM) --top dre_tile --netlist $(TILE_NETLIST) --out $(SCAN_SIM_BUILD)/dre_tile

scan-sim-top:
	@echo "== scan shift simulation of the top, $(TOP_NETLIST) with tiles from $(TILE_NETLIST)"
	$(SCAN_SIM) --top kuching_dre --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	  $(addprefix --model ,$(SCAN_SIM_MODELS)) --out $(SCAN_SIM_BUILD)/kuching_dre

# planted chain faults at both levels, each of which must fail the simulation
scan-sim-test:
	$(TIMED) python3 scripts/scan_sim_test.py --top dre_tile --netlist $(TILE_NETLIST) --out $(SCAN_SIM_BUILD)/test
	$(TIMED) python3 scripts/scan_sim_test.py --top kuching_dre --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	  $(addprefix --model ,$(SCAN_SIM_MODELS)) --out $(SCAN_SIM_BUILD)/test

# top netlist from a database, for runs ahead of the final netlist
scan-sim-netlist:
	@mkdir -p $(SCAN_SIM_BUILD)
	NETLIST_DB=$(TOP_NETLIST_DB) NETLIST_OUT=$(SCAN_SIM_BUILD)/kuching_dre_$(basename $(notdir $(TOP_NETLIST_DB))).v \
	  openroad -no_init -exit -threads 1 scripts/scan_sim_netlist.tcl
