# Flat timing of both levels in OpenSTA

FLAT_TILE_OUT ?= build/signoff/dre_tile
FLAT_TOP_OUT ?= build/signoff/kuching_dre
FLAT_BUILD ?= build/flat_sta
# A session of the whole chip on extracted parasitics peaks near 5 GB, so sessions run one at a time by default.
FLAT_JOBS ?= 1
FLAT_SPEF_WARNINGS ?= 10
FLAT_ARGS = --tile $(FLAT_TILE_OUT) --top $(FLAT_TOP_OUT) --jobs $(FLAT_JOBS) --spef-warnings $(FLAT_SPEF_WARNINGS)

.PHONY: flat-sta flat-sta-test flat-sta-dev-views

# every mode, setup at SS and hold at FF
flat-sta:
	python3 scripts/flat_sta.py $(FLAT_ARGS) --out $(FLAT_BUILD)/run

# the check on bad inputs, each of which it must fail
flat-sta-test:
	python3 scripts/flat_sta_test.py $(FLAT_ARGS) --out $(FLAT_BUILD)/test --baseline $(FLAT_BUILD)/run

# views of the placed databases for work before routing
# Their parasitics come from the flow's own databases, so a run on them is no sign-off:
#   make flat-sta FLAT_TILE_OUT=build/flat_sta/dev/dre_tile FLAT_TOP_OUT=build/flat_sta/dev/kuching_dre
FLAT_DEV_TILE_ODB ?= $(TILE_BUILD)/5_place.odb
FLAT_DEV_TOP_ODB ?= $(TOP_BUILD)/4_place.odb
FLAT_DEV_TILE_LIB ?= $(VIEWS)/dre_tile_ss.lib

flat-sta-dev-views:
	@mkdir -p $(FLAT_BUILD)/dev
	DEV_ODB=$(FLAT_DEV_TILE_ODB) DEV_OUT=$(FLAT_BUILD)/dev/dre_tile \
	  $(TIMED) openroad -no_init -exit -threads 2 -log $(FLAT_BUILD)/dev/dre_tile.log scripts/flat_sta_dev.tcl
	DEV_ODB=$(FLAT_DEV_TOP_ODB) DEV_OUT=$(FLAT_BUILD)/dev/kuching_dre DEV_TILE_LIB=$(FLAT_DEV_TILE_LIB) \
	  $(TIMED) openroad -no_init -exit -threads 2 -log $(FLAT_BUILD)/dev/kuching_dre.log scripts/flat_sta_dev.tcl
