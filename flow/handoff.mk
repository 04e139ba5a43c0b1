# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CLAMPS ?= build/own-checks/run/clamps.log
ROUTE_PICTURE ?= $(TOP_BUILD)/reports/final_route.png
ROUTE_PICTURE_DOC ?= doc/images/kuching_dre_route.png
PYTHON_EXE ?= python3

HT := $(HANDOFF)/dre_tile
HK := $(HANDOFF)/kuching_dre
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_VIEWS = $(foreach corner,SS TT FF,$(HT)/dre_tile_$(corner).spef $(HK)/kuching_dre_$(corner).spef) \
  $(foreach mode,func shift,$(HT)/dre_tile_$(mode).sdc) $(foreach mode,func tiles_off shift,$(HK)/kuching_dre_$(mode).sdc) \
  $(HK)/kuching_dre_pins.csv

.PHONY: handoff handoff-inputs integration-tables top-route-picture

# refuse missing or stale inputs before any view is written
# The inputs are named only in recipes, so that this target never starts a rebuild of either level.
handoff-inputs:
	@missing=0; \
	for file in $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.odb $(TILE_SDC) \
	  $(VIEWS)/dre_tile.lef $(VIEWS)/dre_tile_open_shapes.csv $(VIEWS)/dre_tile_ss.lib $(VIEWS)/dre_tile_tt.lib \
	  $(VIEWS)/dre_tile_ff.lib $(VIEWS)/source.md5 $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
	  $(TOP_BUILD)/final.odb $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/bumps.csv $(TOP_SDC) $(UPF_FILE) $(FAKERAM_LIB) \
	  $(HANDOFF_CLAMPS) $(POWER_BUILD)/power_rtl/sim.log $(POWER_BUILD)/power_netlist/sim.log; do \
	  test -f $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; test $$missing -eq 0
	@test "$$(head -1 $(VIEWS)/source.md5 | cut -d' ' -f1)" = "$$(md5sum < $(TILE_BUILD)/final.odb | cut -d' ' -f1)" || \
	  { echo "handoff: $(VIEWS) was not written from $(TILE_BUILD)/final.odb (make tile-views, or VIEWS=...)"; exit 1; }
	@for pair in $(TILE_BUILD)/final.gds:$(TILE_BUILD)/final.def $(TOP_BUILD)/final.gds:$(TOP_BUILD)/final.def \
	  $(TOP_BUILD)/final.gds:$(TILE_BUILD)/final.gds; do \
	  test $${pair%%:*} -nt $${pair#*:} || { echo "handoff: $${pair%%:*} is older than $${pair#*:} (make tile-final or top-final)"; exit 1; }; \
	done
	@test $(HANDOFF_CLAMPS) -nt $(TOP_BUILD)/final.v && grep -q "check_clamps: PASS" $(HANDOFF_CLAMPS) || \
	  { echo "handoff: $(HANDOFF_CLAMPS) is no pass on $(TOP_BUILD)/final.v (make own-checks)"; exit 1; }
	@for pair in power_rtl:$(TOP_BUILD)/1_synth.v power_netlist:$(TOP_BUILD)/final.v power_netlist:$(TILE_BUILD)/final.v; do \
	  log=$(POWER_BUILD)/$${pair%%:*}/sim.log; netlist=$${pair#*:}; \
	  test $$log -nt $$netlist && grep -q "^BENCH PASS" $$log || \
	    { echo "handoff: $$log is no pass on $$netlist (make power-sim)"; exit 1; }; \
	done
	@echo "handoff: every input present, views of $(TILE_BUILD)/final.odb, results newer than the netlists"

# stamp what the extracted and timed views are made from
$(HT)/database.md5: FORCE | handoff-inputs
	$(call stamp,$(TILE_BUILD)/final.odb $(TILE_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/common/corner_spef.tcl flow/common/mode_sdc.tcl,$(DONT_USE_CELLS))

$(HK)/database.md5: FORCE | handoff-inputs
	$(call stamp,$(TOP_BUILD)/final.odb $(TOP_BUILD)/bumps.csv $(VIEWS)/dre_tile_ss.lib $(VIEWS)/dre_tile_tt.lib $(VIEWS)/dre_tile_ff.lib $(FAKERAM_LIB) $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/common/corner_spef.tcl flow/common/mode_sdc.tcl,$(DONT_USE_CELLS))

$(HK)/pins.md5: FORCE | handoff-inputs
	$(call stamp,$(TOP_BUILD)/final.odb $(TOP_BUILD)/bumps.csv flow/top/pin_table.tcl doc/integration.rst,)

# extract each corner, in a session of its own
$(HT)/dre_tile_%.spef: $(HT)/database.md5
	SPEF_ODB=$(TILE_BUILD)/final.odb SPEF_CORNER=$* SPEF_OUT=$@ THREADS=$(HANDOFF_THREADS) \
	  $(TIMED) $(HANDOFF_OPENROAD) -log $(HT)/logs/spef_$*.log flow/common/corner_spef.tcl

$(HK)/kuching_dre_%.spef: $(HK)/database.md5
	SPEF_ODB=$(TOP_BUILD)/final.odb SPEF_CORNER=$* SPEF_OUT=$@ THREADS=$(HANDOFF_THREADS) \
	  $(TIMED) $(HANDOFF_OPENROAD) -log $(HK)/logs/spef_$*.log flow/common/corner_spef.tcl

# write each mode's constraints flat, on all three corners
$(HT)/dre_tile_%.sdc: $(HT)/database.md5 $(HT)/dre_tile_SS.spef $(HT)/dre_tile_TT.spef $(HT)/dre_tile_FF.spef
	SDC_ODB=$(TILE_BUILD)/final.odb SDC_FILE=$(TILE_SDC) SDC_MODE=$* SDC_OUT=$@ SDC_MACRO_LIBS= \
	  SDC_SPEFS="SS $(HT)/dre_tile_SS.spef TT $(HT)/dre_tile_TT.spef FF $(HT)/dre_tile_FF.spef" \
	  SDC_LIBERTY_DIR=$(HT)/logs/liberty_$* $(if $(filter func,$*),SDC_ARRIVAL=$(HT)/dre_tile_clocks.csv) THREADS=$(HANDOFF_THREADS) \
	  $(TIMED) $(HANDOFF_OPENROAD) -log $(HT)/logs/sdc_$*.log flow/common/mode_sdc.tcl

$(HK)/kuching_dre_%.sdc: $(HK)/database.md5 $(HK)/kuching_dre_SS.spef $(HK)/kuching_dre_TT.spef $(HK)/kuching_dre_FF.spef
	SDC_ODB=$(TOP_BUILD)/final.odb SDC_FILE=$(TOP_SDC) SDC_MODE=$* SDC_OUT=$@ \
	  SDC_MACRO_LIBS="{SS $(FAKERAM_LIB) TT $(FAKERAM_LIB) FF $(FAKERAM_LIB)} {SS $(VIEWS)/dre_tile_ss.lib TT $(VIEWS)/dre_tile_tt.lib FF $(VIEWS)/dre_tile_ff.lib}" \
	  SDC_SPEFS="SS $(HK)/kuching_dre_SS.spef TT $(HK)/kuching_dre_TT.spef FF $(HK)/kuching_dre_FF.spef" \
	  SDC_LIBERTY_DIR=$(HK)/logs/liberty_$* $(if $(filter func,$*),SDC_ARRIVAL=$(HK)/kuching_dre_clocks.csv) THREADS=$(HANDOFF_THREADS) \
	  $(TIMED) $(HANDOFF_OPENROAD) -log $(HK)/logs/sdc_$*.log flow/common/mode_sdc.tcl

# measure the top's pins and supplies, and fill them into a copy of the integration notes
$(HK)/kuching_dre_pins.csv: $(HK)/pins.md5
	cp doc/integration.rst $(HK)/logs/integration.rst
	PIN_ODB=$(TOP_BUILD)/final.odb PIN_BUMPS=$(TOP_BUILD)/bumps.csv PIN_CSV=$@ PIN_RST=$(HK)/kuching_dre_pins.rst \
	  PIN_DOC=$(HK)/logs/integration.rst $(HANDOFF_OPENROAD) -log $(HK)/logs/pins.log flow/top/pin_table.tcl

# copy the rest and list what was written
handoff: handoff-inputs $(HANDOFF_VIEWS)
	cp $(TILE_BUILD)/final.gds $(HT)/dre_tile.gds
	cp $(TILE_BUILD)/final.v $(HT)/dre_tile.v
	cp $(VIEWS)/dre_tile.lef $(VIEWS)/dre_tile_open_shapes.csv $(VIEWS)/dre_tile_ss.lib $(VIEWS)/dre_tile_tt.lib \
	  $(VIEWS)/dre_tile_ff.lib $(HT)/
	cp $(TOP_BUILD)/final.gds $(HK)/kuching_dre.gds
	cp $(TOP_BUILD)/final.v $(HK)/kuching_dre.v
	cp $(UPF_FILE) $(HK)/kuching_dre.upf
	cp $(TOP_BUILD)/bumps.csv $(HK)/kuching_dre_bumps.csv
	cp $(HANDOFF_CLAMPS) $(HK)/kuching_dre_clamps.log
	cp $(POWER_BUILD)/power_rtl/sim.log $(HK)/kuching_dre_power_sim_rtl.log
	cp $(POWER_BUILD)/power_netlist/sim.log $(HK)/kuching_dre_power_sim_netlist.log
	@if cmp -s doc/integration.rst $(HK)/logs/integration.rst; then \
	  echo "handoff: the tables of doc/integration.rst are those of this database"; \
	else echo "handoff: note: the tables of doc/integration.rst differ from this database (make integration-tables)"; fi
	@cd $(HANDOFF) && find dre_tile kuching_dre -maxdepth 1 -type f ! -name "*.md5" | sort | xargs md5sum > manifest.md5
	@echo "handoff: wrote $$(wc -l < $(HANDOFF)/manifest.md5) files in $(HANDOFF), listed in $(HANDOFF)/manifest.md5"

# write the pin, supply and bump tables into the integration notes
integration-tables:
	@test -f $(TOP_BUILD)/final.odb && test -f $(TOP_BUILD)/bumps.csv || \
	  { echo "integration-tables: no $(TOP_BUILD)/final.odb or bumps.csv"; exit 1; }
	@mkdir -p $(HK)/logs
	PIN_ODB=$(TOP_BUILD)/final.odb PIN_BUMPS=$(TOP_BUILD)/bumps.csv PIN_CSV=$(HK)/kuching_dre_pins.csv \
	  PIN_RST=$(HK)/kuching_dre_pins.rst PIN_DOC=doc/integration.rst \
	  $(HANDOFF_OPENROAD) -log $(HK)/logs/pins.log flow/top/pin_table.tcl

# draw the routed top for the README
top-route-picture:
	@mkdir -p $(dir $(ROUTE_PICTURE))
	$(PYTHON_EXE) flow/top/route_picture.py --gds $(TOP_BUILD)/final.gds --def $(TOP_BUILD)/final.def \
	  --lef $(VIEWS)/dre_tile.lef $(KIT)/lef/fakeram_256x64.lef --floorplan $(TOP_BUILD)/floorplan.txt --out $(ROUTE_PICTURE)
	cp $(ROUTE_PICTURE) $(ROUTE_PICTURE_DOC)
