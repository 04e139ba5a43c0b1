# Kuching-DRE top level and the tile's views

TOP_DESIGN ?= design.json
TOP_SDC ?= constraints/kuching_dre.sdc
TOP_BUILD ?= build/kuching_dre
TOP_THREADS ?= 6
VIEWS ?= build/views
TILE_DB ?= $(TILE_BUILD)/final.odb
TILE_SPEF ?= $(TILE_BUILD)/final.spef
TOP_PACKAGE ?= rtl/dre_pkg.sv
# modules that synthesis keeps whole until mapping, so that equal registers in their copies are not merged
TOP_KEEP_MODULES ?= dre_spine dre_clamp dre_tile_reset
# layers of the tile's LEF view drawn shape by shape, which the top may route over the tile
# The tile routes its signals on M2 to M5, so these hold only its straps. With M7 alone open, the top's global route
# overflowed over tiles 4 to 7 (run top-12-m7-trial).
TILE_OPEN_LAYERS ?= M6 M7
FAKERAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

export TOP_SDC TOP_PACKAGE

TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)
TOP_FILES = $(call DESIGN_KEY,$(TOP_DESIGN),files)
TILE_FILES = $(call DESIGN_KEY,$(TILE_DESIGN),files)
TILE_VIEW_FILES = $(VIEWS)/dre_tile.lef $(VIEWS)/dre_tile_ss.lib $(VIEWS)/dre_tile_tt.lib $(VIEWS)/dre_tile_ff.lib

K := $(TOP_BUILD)
TOP_ENV = BUILD_DIR=$(K) VIEWS_DIR=$(VIEWS) THREADS=$(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-grid top-eco top-eco2 top-eco-route top-eco2-route top-eco3 top-skew top-skew2 top-vt top-final top-signoff top-early tile-views signoff

# tile views from the tile's placed or routed database
# Only this target writes them, so a tile run in progress never starts a view run from the top's targets.
tile-views:
	@mkdir -p $(VIEWS)/logs
	@test -f $(TILE_DB) || { echo "tile-views: no tile database $(TILE_DB)"; exit 1; }
	@test -f $(TILE_SPEF) || { echo "tile-views: no tile extraction $(TILE_SPEF)"; exit 1; }
	@echo "== tile views from $(TILE_DB)"
	@for view in lef ss tt ff; do \
	  echo "-- $$view"; \
	  TILE_DB=$(TILE_DB) TILE_SPEF=$(TILE_SPEF) VIEWS_DIR=$(VIEWS) TILE_VIEW=$$view THREADS=$(TOP_THREADS) TILE_OPEN_LAYERS="$(TILE_OPEN_LAYERS)" \
	    $(TIMED) $(TOP_OPENROAD) -log $(VIEWS)/logs/tile_view_$$view.log flow/top/tile_views.tcl || exit 1; \
	done
	@md5sum $(TILE_DB) $(TILE_SPEF) > $(VIEWS)/source.md5

# synthesis, tiles from a port-only stub and SRAMs from their Liberty
$(K)/1_synth.md5: FORCE
	$(call stamp,$(TOP_FILES) flow/common/synth.tcl flow/common/cell_report.py flow/top/tile_stub.tcl,top=$(call DESIGN_KEY,$(TOP_DESIGN),top) tile=$(call DESIGN_KEY,$(TILE_DESIGN),top) period=$(call DESIGN_KEY,$(TOP_DESIGN),period_ps) $(ASAP7_VTS) $(SLVT_MAX_PCT) keep=$(TOP_KEEP_MODULES))

$(K)/1_synth.v: $(K)/1_synth.md5
	@echo "== top synthesis"
	TILE_STUB=$(K)/dre_tile_stub.v TILE_FILES="$(TILE_FILES)" \
	  yosys -q -l $(K)/logs/1_tile_stub.log -c flow/top/tile_stub.tcl
	DESIGN_TOP=$(call DESIGN_KEY,$(TOP_DESIGN),top) \
	DESIGN_FILES="$(filter-out $(filter rtl/dre_tile%,$(TILE_FILES)),$(TOP_FILES)) $(K)/dre_tile_stub.v" \
	CLOCK_PERIOD_PS=$(call DESIGN_KEY,$(TOP_DESIGN),period_ps) \
	SYNTH_EXTRA_LIBS=$(FAKERAM_LIB) SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	SYNTH_DIR=$(K) $(TIMED) yosys -q -l $(K)/logs/1_synth.log -c flow/common/synth.tcl
	python3 flow/common/cell_report.py $@ $(K)/1_synth_cells.rpt --slvt-max-pct $(SLVT_MAX_PCT)

# L-shaped floorplan, tiles, SRAMs, pins, taps and scan flops
$(K)/2_floorplan.md5: FORCE $(K)/1_synth.v
	$(call stamp,$(K)/1_synth.v $(TILE_VIEW_FILES) $(TOP_SDC) flow/common/setup.tcl flow/common/scan.tcl flow/top/floorplan.tcl,$(ASAP7_VTS))

$(K)/2_floorplan.odb: $(K)/2_floorplan.md5
	@echo "== top floorplan"
	$(TOP_ENV) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/2_floorplan.log flow/top/floorplan.tcl

# grids on VDD, VDD_SW and VSS
$(K)/3_pdn.md5: FORCE $(K)/2_floorplan.odb
	$(call stamp,$(K)/2_floorplan.odb flow/common/setup.tcl flow/top/pdn.tcl,$(ASAP7_VTS))

$(K)/3_pdn.odb: $(K)/3_pdn.md5
	@echo "== top power grid"
	$(TOP_ENV) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/3_pdn.log flow/top/pdn.tcl

# bumps and their feed points on the grid
$(K)/sources.csv: $(K)/3_pdn.odb flow/top/bumps.tcl
	@echo "== top bumps"
	$(TOP_ENV) $(TOP_OPENROAD) -log $(K)/logs/3_bumps.log flow/top/bumps.tcl

# placement, scan stitch, repair and timing at the slow corner
$(K)/4_place.md5: FORCE $(K)/3_pdn.odb
	$(call stamp,$(K)/3_pdn.odb $(VIEWS)/dre_tile_latency_ss.txt $(VIEWS)/dre_tile_open_shapes.csv $(TOP_SDC) $(TOP_PACKAGE) flow/common/setup.tcl flow/common/scan.tcl flow/top/place.tcl flow/top/stitch.tcl flow/top/clamps.tcl,$(ASAP7_VTS))

$(K)/4_place.odb: $(K)/4_place.md5
	@echo "== top placement"
	$(TOP_ENV) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/4_place.log flow/top/place.tcl

# pictures of the grid and of the placement
$(K)/reports/%.png: $(K)/%.odb flow/top/picture.tcl
	@echo "== top picture of $*"
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* $(TOP_ENV) openroad -no_init -no_splash -exit -gui -threads $(TOP_THREADS) \
	  -log $(K)/logs/$*_picture.log flow/top/picture.tcl

# clock trunks, local trees, tile and SRAM clock taps, setup and hold repair
# The setup margin covers what routing adds to long nets (doc/floorplan.rst, Clock tree of the top).
TOP_SETUP_MARGIN_PS ?= 50
$(K)/5_cts.md5: FORCE $(K)/4_place.odb
	$(call stamp,$(K)/4_place.odb $(TILE_VIEW_FILES) $(VIEWS)/dre_tile_latency_ss.txt $(TOP_SDC) flow/common/setup.tcl flow/top/clamps.tcl flow/top/cts.tcl,$(ASAP7_VTS) margin=$(TOP_SETUP_MARGIN_PS))

$(K)/5_cts.odb: $(K)/5_cts.md5
	@echo "== top clock trees"
	$(TOP_ENV) TOP_SETUP_MARGIN_PS=$(TOP_SETUP_MARGIN_PS) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/5_cts.log flow/top/cts.tcl

# global routing and the repair after it
$(K)/6_groute.md5: FORCE $(K)/5_cts.odb
	$(call stamp,$(K)/5_cts.odb $(TOP_SDC) flow/common/setup.tcl flow/top/clamps.tcl flow/top/route.tcl,$(ASAP7_VTS))

$(K)/6_groute.odb: $(K)/6_groute.md5
	@echo "== top global routing"
	$(TOP_ENV) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_groute.log flow/top/route.tcl

# detailed routing, passes 0 to DROUTE_END_ITER
DROUTE_END_ITER ?= 64
$(K)/6_route.md5: FORCE $(K)/6_groute.odb
	$(call stamp,$(K)/6_groute.odb flow/common/setup.tcl flow/top/droute.tcl,$(ASAP7_VTS) iter=$(DROUTE_END_ITER))

$(K)/6_route.odb: $(K)/6_route.md5
	@echo "== top detailed routing"
	$(TOP_ENV) DROUTE_END_ITER=$(DROUTE_END_ITER) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_route.log flow/top/droute.tcl

# extraction of the routed top, in a session that writes no database
$(K)/6_route.spef: $(K)/6_route.odb flow/common/extract.tcl flow/common/spef.tcl
	@echo "== top extraction"
	SPEF_ODB=$< SPEF_OUT=$@ $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_spef.log flow/common/spef.tcl

# the top's M6 and M7 straps cut back from the tiles, on a database routed before the grid stage kept them off
$(K)/6_grid.md5: FORCE $(K)/6_route.odb
	$(call stamp,$(K)/6_route.odb flow/common/setup.tcl flow/top/grid_eco.tcl,$(ASAP7_VTS))

$(K)/6_grid.odb: $(K)/6_grid.md5
	@echo "== top grid ECO"
	$(TOP_ENV) GRID_ECO_FROM=6_route $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_grid.log flow/top/grid_eco.tcl

# hold and slew repair on the routed database's extraction, and routing of the changed nets
# The grid ECO changes no signal wire, so the routed database's extraction serves it.
$(K)/6_eco.md5: FORCE $(K)/6_grid.odb $(K)/6_route.spef
	$(call stamp,$(K)/6_grid.odb $(K)/6_route.spef $(TILE_VIEW_FILES) $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/top/clamps.tcl flow/top/eco.tcl flow/top/eco_common.tcl,$(ASAP7_VTS))

# A session that stops on a pin without access (exit 3) has named it for the next, which takes its net's wires off too.
# The names stay for a later make on the same inputs (a session that was stopped), and go when the inputs change.
$(K)/6_eco.odb: $(K)/6_eco.md5
	@echo "== top ECO"
	@find $(K)/6_eco_access.txt ! -newer $(K)/6_eco.md5 -delete 2>/dev/null || true
	@for attempt in 1 2 3 4 5; do \
	  $(TOP_ENV) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_eco_$$attempt.log flow/top/eco.tcl; status=$$?; \
	  test $$status -eq 3 || exit $$status; \
	  echo "top ECO: attempt $$attempt stopped on a pin without access, named in 6_eco_access.txt"; \
	done; echo "top ECO: five attempts stopped on pins without access"; exit 1

# a second timing ECO round on the first round's database and extraction
# Sizing and Vt swaps on the setup side, drivers sized up for slew, hold buffers, and named edits (eco.tcl, round 2).
$(K)/6_eco2.md5: FORCE $(K)/6_eco.odb
	$(call stamp,$(K)/6_eco.odb $(K)/6_eco.spef $(K)/reports/6_eco_drc.rpt $(TILE_VIEW_FILES) $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/top/clamps.tcl flow/top/eco.tcl flow/top/eco_common.tcl,$(ASAP7_VTS))

$(K)/6_eco2.odb: $(K)/6_eco2.md5
	@echo "== top ECO, round 2"
	@find $(K)/6_eco2_access.txt ! -newer $(K)/6_eco2.md5 -delete 2>/dev/null || true
	@for attempt in 1 2 3 4 5; do \
	  $(TOP_ENV) ECO_ROUND=2 $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_eco2_$$attempt.log flow/top/eco.tcl; status=$$?; \
	  test $$status -eq 3 || exit $$status; \
	  echo "top ECO round 2: attempt $$attempt stopped on a pin without access, named in 6_eco2_access.txt"; \
	done; echo "top ECO round 2: five attempts stopped on pins without access"; exit 1

# route and time round 1 again from the legalized checkpoint that it wrote before detailed routing (ECO_RESUME=route)
# Writes 6_eco.odb and 6_eco.spef like the round itself; its repairs are those in the checkpoint.
# A session that stops on pins without access (exit 3) names them in 6_eco_access.txt; the next takes their nets' wires
# off before routing.
top-eco-route:
	test -f $(K)/6_eco_placed.odb
	@for attempt in 1 2 3 4 5; do \
	  $(TOP_ENV) ECO_RESUME=route $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_eco_route_$$attempt.log flow/top/eco.tcl; status=$$?; \
	  test $$status -eq 3 || exit $$status; \
	  echo "top ECO route: attempt $$attempt stopped on pins without access, named in 6_eco_access.txt"; \
	done; echo "top ECO route: five attempts stopped on pins without access"; exit 1

# route and time round 2 again from the legalized checkpoint that it wrote before detailed routing (ECO_RESUME=route)
# Writes 6_eco2.odb and 6_eco2.spef like the round itself; its repairs are those in the checkpoint.
top-eco2-route:
	test -f $(K)/6_eco2_placed.odb
	$(TOP_ENV) ECO_ROUND=2 ECO_RESUME=route $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_eco2_route.log flow/top/eco.tcl

# a third round on the second's routed database and extraction: the second round's generic repairs, no named edit
# The final stage reads it with TOP_FINAL_FROM = 6_eco3.
$(K)/6_eco3.md5: FORCE $(K)/6_eco2.odb
	$(call stamp,$(K)/6_eco2.odb $(K)/6_eco2.spef $(K)/reports/6_eco2_drc.rpt $(TILE_VIEW_FILES) $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/top/clamps.tcl flow/top/eco.tcl flow/top/eco_common.tcl flow/top/eco_hold_buffers.tcl,$(ASAP7_VTS))

$(K)/6_eco3.odb: $(K)/6_eco3.md5
	@echo "== top ECO, round 3"
	@find $(K)/6_eco3_access.txt ! -newer $(K)/6_eco3.md5 -delete 2>/dev/null || true
	@for attempt in 1 2 3 4 5; do \
	  $(TOP_ENV) ECO_ROUND=3 $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_eco3_$$attempt.log flow/top/eco.tcl; status=$$?; \
	  test $$status -eq 3 || exit $$status; \
	  echo "top ECO round 3: attempt $$attempt stopped on a pin without access, named in 6_eco3_access.txt"; \
	done; echo "top ECO round 3: five attempts stopped on pins without access"; exit 1

# threshold-voltage swaps on a routed database and extraction, with no wire changed (flow/top/vt_eco.tcl)
# VT_FROM = 6_eco, 6_eco2 or 6_eco3.
VT_FROM ?= 6_eco
$(K)/6_vt.md5: FORCE $(K)/$(VT_FROM).odb
	$(call stamp,$(K)/$(VT_FROM).odb $(K)/$(VT_FROM).spef $(TILE_VIEW_FILES) $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/top/vt_eco.tcl,$(ASAP7_VTS) from=$(VT_FROM))

$(K)/6_vt.odb: $(K)/6_vt.md5
	@echo "== top Vt ECO"
	$(TOP_ENV) VT_FROM=$(VT_FROM) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_vt.log flow/top/vt_eco.tcl

# extraction of the Vt ECO's database, which the clock-pin ECO reads
$(K)/6_vt.spef: $(K)/6_vt.odb flow/common/extract.tcl flow/common/spef.tcl
	@echo "== top extraction after the Vt ECO"
	SPEF_ODB=$< SPEF_OUT=$@ $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_vt_spef.log flow/common/spef.tcl

# clock pins of late port registers moved to an earlier branch of their clock, registers that launch setup misses
# clocked earlier, and drivers of slow edges sized up, on the Vt ECO's database and extraction, with the changed nets
# routed again (flow/top/skew_eco.tcl)
# A session that stops on pins without access (exit 3) names them in 6_skew_access.txt, as the rounds do.
SKEW_FROM ?= 6_vt
$(K)/6_skew.md5: FORCE $(K)/$(SKEW_FROM).odb $(K)/$(SKEW_FROM).spef
	$(call stamp,$(K)/$(SKEW_FROM).odb $(K)/$(SKEW_FROM).spef $(TILE_VIEW_FILES) $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/top/clamps.tcl flow/top/eco_common.tcl flow/top/skew_eco.tcl,$(ASAP7_VTS) from=$(SKEW_FROM))

$(K)/6_skew.odb: $(K)/6_skew.md5
	@echo "== top clock-pin ECO"
	@find $(K)/6_skew_access.txt ! -newer $(K)/6_skew.md5 -delete 2>/dev/null || true
	@for attempt in 1 2 3 4 5; do \
	  $(TOP_ENV) SKEW_FROM=$(SKEW_FROM) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/6_skew_$$attempt.log flow/top/skew_eco.tcl; status=$$?; \
	  test $$status -eq 3 || exit $$status; \
	  echo "top clock-pin ECO: attempt $$attempt stopped on pins without access, named in 6_skew_access.txt"; \
	done; echo "top clock-pin ECO: five attempts stopped on pins without access"; exit 1

# a second pass of the clock-pin ECO on the first pass's routed result, for what its route left
# Only slew sizing and repeaters act: setup and hold are repaired only below 0 ps, and no port register is over the aim.
# Run top-15-skew's first pass left one pin at 0.331 ns against 0.32 ns at SS (_47029_/A2, at the end of a 150 um net).
$(K)/6_skew2.md5: FORCE $(K)/6_skew.odb
	$(call stamp,$(K)/6_skew.odb $(K)/6_skew.spef $(TILE_VIEW_FILES) $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/top/clamps.tcl flow/top/eco_common.tcl flow/top/skew_eco.tcl,$(ASAP7_VTS) pass=2)

$(K)/6_skew2.odb: $(K)/6_skew2.md5
	@echo "== top clock-pin ECO, second pass"
	@find $(K)/6_skew2_access.txt ! -newer $(K)/6_skew2.md5 -delete 2>/dev/null || true
	@for attempt in 1 2 3 4 5; do \
	  $(TOP_ENV) SKEW_FROM=6_skew SKEW_OUT=6_skew2 SKEW_SETUP_MARGIN_PS=0 SKEW_HOLD_MARGIN_PS=0 $(TIMED) $(TOP_OPENROAD) \
	    -log $(K)/logs/6_skew2_$$attempt.log flow/top/skew_eco.tcl; status=$$?; \
	  test $$status -eq 3 || exit $$status; \
	  echo "top clock-pin ECO, second pass: attempt $$attempt stopped on pins without access, named in 6_skew2_access.txt"; \
	done; echo "top clock-pin ECO, second pass: five attempts stopped on pins without access"; exit 1

# extracted timing, netlist and DEF, from the clock-pin ECO's second pass, or another stage's with
# TOP_FINAL_FROM = 6_skew, 6_vt, 6_eco3, 6_eco2, 6_eco or 6_grid
# On run top-09-build the first round took hold from -55.8 to -3.5 ps and setup from -122.0 to -131.9 ps (its new
# buffers' nets routed longer than estimated); its database is the one that sign-off run 04 judged. The second round's
# routed result (run top-10-eco2) is the one that sign-off run 05 judged: setup -24.4 ps, hold -12.1 ps. The third
# round is run top-11-eco3.
TOP_FINAL_FROM ?= 6_skew2
$(K)/final.md5: FORCE $(K)/$(TOP_FINAL_FROM).odb
	$(call stamp,$(K)/$(TOP_FINAL_FROM).odb $(TOP_SDC) flow/common/setup.tcl flow/common/extract.tcl flow/top/final.tcl,$(ASAP7_VTS) from=$(TOP_FINAL_FROM))

$(K)/final.def: $(K)/final.md5
	@echo "== top final reports"
	$(TOP_ENV) FINAL_FROM=$(TOP_FINAL_FROM) $(TIMED) $(TOP_OPENROAD) -log $(K)/logs/7_final.log flow/top/final.tcl
	python3 flow/common/cell_report.py $(K)/final.v $(K)/final_cells.rpt --slvt-max-pct $(SLVT_MAX_PCT)

# stream out with the tile's GDS merged
# The kit ships fakeram_256x64 as an abstract only, so its cell stays empty in the GDS.
$(K)/final.gds: $(K)/final.def $(TILE_BUILD)/final.gds flow/common/gds.py
	@echo "== top GDS"
	$(TIMED) klayout -zz -rd design=kuching_dre -rd def_file=$(K)/final.def \
	  -rd lefs="$(KIT_LEFS) $(KIT)/lef/fakeram_256x64.lef $(VIEWS)/dre_tile.lef" \
	  -rd gds_in="$(KIT_GDS) $(TILE_BUILD)/final.gds" -rd allow_empty=fakeram_256x64 -rd out=$@ \
	  -r flow/common/gds.py > $(K)/logs/8_gds.log 2>&1 || { tail -20 $(K)/logs/8_gds.log; rm -f $@; exit 1; }
	tail -1 $(K)/logs/8_gds.log

top-synth: $(K)/1_synth.v
top-floorplan: $(K)/2_floorplan.odb
top-pdn: $(K)/sources.csv $(K)/reports/3_pdn.png
	python3 flow/top/bumps.py check $(K)/sources.csv signoff/kuching_dre.toml
top-place: $(K)/4_place.odb $(K)/reports/4_place.png
top-cts: $(K)/5_cts.odb
top-groute: $(K)/6_groute.odb
top-route: $(K)/6_route.odb
top-grid: $(K)/6_grid.odb
top-eco: $(K)/6_eco.odb
top-eco2: $(K)/6_eco2.odb
top-eco3: $(K)/6_eco3.odb
top-skew: $(K)/6_skew.odb
top-skew2: $(K)/6_skew2.odb
top-vt: $(K)/6_vt.odb
top-final: $(K)/final.gds $(K)/reports/final.png

# sign-off of the whole top, every check, after the tile's
top-signoff: $(K)/final.gds
	signoff run signoff/kuching_dre.toml -j 6

# constraints of the synthesized netlist against the specification's limits
top-early: $(K)/1_synth.v
	signoff run signoff/kuching_dre.toml --early $< --out $(K)/signoff-early
