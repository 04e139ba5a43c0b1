# Four-state simulations and the UPF read back

POWER_BUILD ?= build/power_sim
POWER_TOP_NETLIST ?= $(TOP_BUILD)/final.v
POWER_TILE_NETLIST ?= $(TILE_BUILD)/final.v
POWER_CASE ?= tests/cases/literal
UPF_FILE ?= upf/kuching_dre.upf
UPF_DB ?= $(TOP_BUILD)/4_place.odb

# Icarus cannot read the top's RTL, so the RTL level takes the top's synthesized netlist.
POWER_RTL_TOP = $(TOP_BUILD)/1_synth.v
POWER_SIM = python3 scripts/power_sim.py

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-test power-sim power-sim-rtl power-sim-netlist power-sim-test \
  upf-check upf-check-test

# reset unknown-value check, tile and top
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(POWER_RTL_TOP)
	$(POWER_SIM) --bench tile_xcheck --tile rtl --out $(POWER_BUILD)/xcheck_tile_rtl
	$(POWER_SIM) --bench top_xcheck --top $(POWER_RTL_TOP) --tile rtl --out $(POWER_BUILD)/xcheck_top_rtl

xcheck-netlist:
	$(POWER_SIM) --bench tile_xcheck --tile $(POWER_TILE_NETLIST) --out $(POWER_BUILD)/xcheck_tile_netlist
	$(POWER_SIM) --bench top_xcheck --top $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) \
	  --out $(POWER_BUILD)/xcheck_top_netlist

xcheck-test: $(POWER_RTL_TOP)
	python3 scripts/power_sim_test.py xcheck --top $(POWER_RTL_TOP) --out $(POWER_BUILD)/xcheck_test

# power-down with the tile outputs unknown, then the next rows
power-sim: power-sim-rtl power-sim-netlist

power-sim-rtl: $(POWER_RTL_TOP)
	$(POWER_SIM) --bench power --top $(POWER_RTL_TOP) --tile rtl --case $(POWER_CASE) --out $(POWER_BUILD)/power_rtl

power-sim-netlist:
	$(POWER_SIM) --bench power --top $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) --case $(POWER_CASE) \
	  --timeout 2400 --out $(POWER_BUILD)/power_netlist

power-sim-test: $(POWER_RTL_TOP)
	python3 scripts/power_sim_test.py power --top $(POWER_RTL_TOP) --out $(POWER_BUILD)/power_test

# power intent read back by OpenROAD
upf-check:
	UPF_FILE=$(UPF_FILE) UPF_DB=$(UPF_DB) openroad -no_init -exit -threads 1 scripts/check_upf.tcl

upf-check-test:
	UPF_FILE=$(UPF_FILE) UPF_DB=$(UPF_DB) UPF_TEST_DIR=$(POWER_BUILD)/upf_test bash scripts/check_upf_test.sh
