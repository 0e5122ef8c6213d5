SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The flow's stages of one make call run in order: under -j, its do- targets
# would run side by side on each other's databases.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile

# Command-line settings and tool versions enter every stage's key. The list
# is stripped: unstripped, it held one space for every variable that make
# knew, so a shell with one more environment variable changed every key and
# rebuilt the tile from synthesis.
OVERRIDES := $(strip $(foreach name,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))

# Stage keys: a key file changes only when the content of its inputs does,
# so a stage reruns only then.
define content_key
	@mkdir -p $(@D)
	@{ echo '$(OVERRIDES)'; echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make tile-synth | tile-floorplan | tile-global-place | tile-place | tile-timing | tile-cts-timing"
	@echo "make tile-cts | tile-route | tile-final | tile-abstract"
	@echo "make ci | signoff"

# TILE
TILE_WORK ?= build/rsse_tile
TILE_RTL ?= $(shell $(PYTHON) flow/scripts/rtl_files.py rsse_tile rtl/*.sv)
TILE_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/rsse_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/ihp-sg13g2/rsse_tile/base
TILE_KEYS = $(TILE_WORK)/keys
# Tile side in um, frozen with the RTL (doc/floorplan.rst, Outline).
TILE_SIDE = 840.00
TILE_FLOW = $(ORFS) DESIGN_CONFIG=flow/rsse_tile/config.mk WORK_HOME=$(TILE_WORK) VERILOG_FILES="$(TILE_RTL)"

$(TILE_KEYS)/tools.txt: FORCE
	@mkdir -p $(@D)
	@{ openroad -version; yosys -V; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_KEYS)/synth.key: $(TILE_KEYS)/tools.txt $(TILE_RTL) constraints/rsse_tile.sdc flow/rsse_tile/config.mk \
    flow/scripts/rtl_files.py flow/scripts/cell_count.py flow/scripts/tile_outline.py FORCE
	$(content_key)

$(TILE_KEYS)/floorplan.key: $(TILE_KEYS)/synth.key flow/rsse_tile/floorplan.tcl flow/rsse_tile/pdn.tcl \
    flow/rsse_tile/route.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/tracks.tcl flow/lib/rc.tcl FORCE
	$(content_key)

$(TILE_KEYS)/place.key: $(TILE_KEYS)/floorplan.key flow/rsse_tile/scan.tcl flow/rsse_tile/placed.tcl \
    flow/rsse_tile/repaired.tcl flow/lib/checks.tcl flow/lib/repair.tcl FORCE
	$(content_key)

$(TILE_WORK)/synth.done: $(TILE_KEYS)/synth.key
	@echo "=== rsse_tile synthesis: $(TILE_RTL)"
	$(TILE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/scripts/cell_count.py $(TILE_RESULTS)/1_2_yosys.v $(SLOW_LIBERTY) | tee $(TILE_REPORTS)/cell_count.txt
	$(PYTHON) flow/scripts/tile_outline.py $(TILE_RESULTS)/1_2_yosys.v $(SLOW_LIBERTY) --side $(TILE_SIDE) > $(TILE_WORK)/outline.mk
	cat $(TILE_WORK)/outline.mk
	touch $@

$(TILE_WORK)/floorplan.done: $(TILE_KEYS)/floorplan.key $(TILE_WORK)/synth.done
	$(TILE_FLOW) do-floorplan
	touch $@

$(TILE_WORK)/global_place.done: $(TILE_KEYS)/place.key $(TILE_WORK)/floorplan.done
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Timing is repaired once after detailed placement; 3_place.odb is the repaired database.
$(TILE_WORK)/place.done: $(TILE_WORK)/global_place.done
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_RESULTS)/3_place.odb
	touch $@

$(TILE_KEYS)/cts.key: $(TILE_KEYS)/place.key flow/rsse_tile/clock.tcl FORCE
	$(content_key)

$(TILE_WORK)/cts.done: $(TILE_KEYS)/cts.key $(TILE_WORK)/place.done
	$(TILE_FLOW) do-cts
	touch $@

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-timing tile-cts-timing tile-check
tile-synth: $(TILE_WORK)/synth.done
tile-floorplan: $(TILE_WORK)/floorplan.done
tile-global-place: $(TILE_WORK)/global_place.done
tile-place: $(TILE_WORK)/place.done
tile-cts: $(TILE_WORK)/cts.done

tile-timing: $(TILE_WORK)/place.done
	TIMING_ODB=$(TILE_RESULTS)/3_place.odb SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_tile/timing.tcl 2>&1 | tee $(TILE_REPORTS)/placed_timing.txt

tile-cts-timing: $(TILE_WORK)/cts.done
	TIMING_ODB=$(TILE_RESULTS)/4_cts.odb TIMING_PROPAGATED=1 SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_tile/timing.tcl 2>&1 | tee $(TILE_REPORTS)/cts_timing.txt

tile-check: $(TILE_WORK)/global_place.done
	openroad -python -no_splash -exit flow/scripts/check_floorplan.py rsse_tile $(TILE_RESULTS)/3_3_place_gp.odb \
	  --floorplan $(TILE_RESULTS)/2_floorplan.odb
	openroad -python -no_splash -exit tests/floorplan/wrong_edge.py rsse_tile $(TILE_RESULTS)/3_3_place_gp.odb rst_n \
	  --floorplan $(TILE_RESULTS)/2_floorplan.odb

# ROUTING AND FINISHING
TILE_ROUTE_FLOW = $(ORFS) DESIGN_CONFIG=flow/rsse_tile/route.mk WORK_HOME=$(TILE_WORK) VERILOG_FILES="$(TILE_RTL)"

$(TILE_KEYS)/route.key: $(TILE_KEYS)/cts.key flow/rsse_tile/route.mk flow/rsse_tile/global_route.tcl \
    flow/rsse_tile/global_routed.tcl flow/rsse_tile/routed.tcl FORCE
	$(content_key)

$(TILE_KEYS)/route_clean.key: $(TILE_KEYS)/route.key flow/rsse_tile/route_clean.tcl flow/lib/eco.tcl FORCE
	$(content_key)

$(TILE_KEYS)/eco.key: $(TILE_KEYS)/route_clean.key flow/rsse_tile/eco_extract.tcl flow/rsse_tile/eco.tcl flow/lib/eco.tcl \
    constraints/rsse_tile_static.sdc FORCE
	$(content_key)

$(TILE_KEYS)/eco_finish.key: $(TILE_KEYS)/eco.key flow/rsse_tile/eco_finish.tcl FORCE
	$(content_key)

$(TILE_KEYS)/abstract.key: $(TILE_KEYS)/eco_finish.key flow/rsse_tile/abstract.tcl FORCE
	$(content_key)

# Placement and tree changes are judged at global route (tile-grt).
$(TILE_WORK)/grt.done: $(TILE_KEYS)/route.key $(TILE_WORK)/cts.done
	$(TILE_ROUTE_FLOW) do-5_1_grt
	touch $@

# The detailed route ends after its 30 iterations (route.mk); the guard
# stops only a hung router. The 30 iterations take from 1 h 53 min on an
# idle machine (tile_route_6c) to more than 3 h on a slower one
# (runs/2026-12-27_new_machine.rst), so the guard is 5 h.
$(TILE_WORK)/route.done: $(TILE_WORK)/grt.done
	timeout 18000 $(TILE_ROUTE_FLOW) do-5_2_route
	$(TILE_ROUTE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The router's last violations, cleared in a session of their own; the
# result replaces 5_route.odb, and 5_3_fillcell.odb stays as routed.
$(TILE_WORK)/route_clean.done: $(TILE_KEYS)/route_clean.key $(TILE_WORK)/route.done
	RESULTS_DIR=$(TILE_RESULTS) REPORTS_DIR=$(TILE_REPORTS) \
	  FILL_CELLS="$$($(TILE_ROUTE_FLOW) -s print-FILL_CELLS | sed 's/^FILL_CELLS: //')" \
	  openroad -no_splash -exit -threads 8 flow/rsse_tile/route_clean.tcl > $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/base/5_4_route_clean.log 2>&1 \
	  || { tail -20 $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/base/5_4_route_clean.log; exit 1; }
	touch $@

$(TILE_WORK)/final.done: $(TILE_WORK)/route_clean.done
	$(TILE_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# TIMING ECO
# Repair on the routed tile with parasitics extracted as at sign-off; the
# result is the flow variant eco, whose 6_final files are the tile's.
TILE_FINAL = $(TILE_WORK)/results/ihp-sg13g2/rsse_tile/eco
TILE_ECO_FLOW = $(TILE_ROUTE_FLOW) FLOW_VARIANT=eco
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

ECO_ENV = RESULTS_DIR=$(TILE_FINAL) REPORTS_DIR=$(TILE_WORK)/reports/ihp-sg13g2/rsse_tile/eco \
  LEVEL_SDC=constraints/rsse_tile.sdc SIGNOFF_MODE=flow
$(TILE_WORK)/eco_route.done: $(TILE_KEYS)/eco.key $(TILE_WORK)/final.done
	mkdir -p $(TILE_FINAL) $(TILE_WORK)/reports/ihp-sg13g2/rsse_tile/eco $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/eco
	ECO_INPUT=$(TILE_RESULTS)/6_final.odb RESULTS_DIR=$(TILE_FINAL) RCX_RULES=$(RCX_RULES) \
	  openroad -no_splash -exit -threads 8 flow/rsse_tile/eco_extract.tcl > $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/eco/6_0_extract.log 2>&1 \
	  || { tail -20 $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/eco/6_0_extract.log; exit 1; }
	ECO_INPUT=$(TILE_RESULTS)/6_final.odb ROUTE_DRC=$(TILE_REPORTS)/5_4_route_clean_drc.rpt RESULTS_DIR=$(TILE_FINAL) \
	  REPORTS_DIR=$(TILE_WORK)/reports/ihp-sg13g2/rsse_tile/eco LEVEL_SDC=constraints/rsse_tile.sdc SIGNOFF_MODE=flow \
	  DONT_USE_CELLS="$$($(TILE_ROUTE_FLOW) -s print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	  FILL_CELLS="$$($(TILE_ROUTE_FLOW) -s print-FILL_CELLS | sed 's/^FILL_CELLS: //')" RCX_RULES=$(RCX_RULES) \
	  openroad -no_splash -exit -threads 8 flow/rsse_tile/eco.tcl > $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/eco/6_0_eco.log 2>&1 \
	  || { tail -20 $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/eco/6_0_eco.log; exit 1; }
	touch $@

$(TILE_WORK)/eco.done: $(TILE_KEYS)/eco_finish.key $(TILE_WORK)/eco_route.done
	$(ECO_ENV) FILL_CELLS="$$($(TILE_ROUTE_FLOW) -s print-FILL_CELLS | sed 's/^FILL_CELLS: //')" \
	  openroad -no_splash -exit -threads 8 flow/rsse_tile/eco_finish.tcl > $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/eco/6_0_finish.log 2>&1 \
	  || { tail -20 $(TILE_WORK)/logs/ihp-sg13g2/rsse_tile/eco/6_0_finish.log; exit 1; }
	cp $(TILE_FINAL)/6_1_fill.sdc $(TILE_FINAL)/6_final.sdc
	$(TILE_ECO_FLOW) do-6_report do-gds
	touch $@

# One session for each corner: with several loaded, every view would get the
# slow corner's clock-to-output.
$(TILE_WORK)/abstract.done: $(TILE_KEYS)/abstract.key $(TILE_WORK)/eco.done
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TILE_FINAL) TILE_RESULTS=$(TILE_FINAL) \
	    openroad -no_splash -exit -threads 4 flow/rsse_tile/abstract.tcl > $(TILE_WORK)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_WORK)/logs/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

# Views of the tile after its clock tree, with placement parasitics, so that
# the top can be placed and routed globally while the tile routes. Estimates.
TILE_EARLY_VIEWS ?= $(TILE_WORK)/early_views
$(TILE_EARLY_VIEWS)/views.done: $(TILE_WORK)/cts.done flow/rsse_tile/abstract.tcl flow/lib/rc.tcl
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) TILE_RESULTS=$(TILE_RESULTS) TILE_ODB=$(TILE_RESULTS)/4_cts.odb \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit -threads 4 flow/rsse_tile/abstract.tcl \
	    > $(TILE_WORK)/logs/early_abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_WORK)/logs/early_abstract_$$corner.log; exit 1; }; \
	done
	touch $@

.PHONY: tile-early-views
tile-early-views: $(TILE_EARLY_VIEWS)/views.done

.PHONY: tile-grt tile-route tile-final tile-eco tile-abstract tile-route-timing tile-eco-timing
tile-grt: $(TILE_WORK)/grt.done
tile-route: $(TILE_WORK)/route.done
tile-final: $(TILE_WORK)/final.done
tile-eco: $(TILE_WORK)/eco.done
tile-abstract: $(TILE_WORK)/abstract.done

tile-route-timing: $(TILE_WORK)/final.done
	TIMING_ODB=$(TILE_RESULTS)/6_final.odb TIMING_SPEF=$(TILE_RESULTS)/6_final.spef TIMING_PROPAGATED=1 SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_tile/timing.tcl 2>&1 | tee $(TILE_REPORTS)/final_timing.txt

tile-eco-timing: $(TILE_WORK)/eco.done
	TIMING_ODB=$(TILE_FINAL)/6_final.odb TIMING_SPEF=$(TILE_FINAL)/6_final.spef TIMING_PROPAGATED=1 SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_tile/timing.tcl 2>&1 | tee $(TILE_REPORTS)/eco_timing.txt

# TOP
-include flow/rsse_top/rsse_top.mk
-include tests/scan/scan.mk
-include flow/flat/flat.mk
-include flow/handoff/handoff.mk

# CI AND SIGN-OFF
# Each level's makefile adds its own steps to CI_TARGETS and SIGNOFF_TARGETS.
CI_TARGETS += ci-own ci-tile
SIGNOFF_TARGETS += signoff-tile

.PHONY: ci ci-own ci-tile signoff signoff-tile
# Own checks: model unit tests, RTL at FB_TAPS 3, 4 and 6, four-state X check,
# the bench from random starts.
ci-own:
	$(PYTHON) -m pytest -q tests/test_model.py
	bash tests/fb_taps/run.sh
	bash tests/xcheck/run.sh
	bash tests/random_start/run.sh

ci-tile:
	$(SIGNOFF) run signoff/rsse_tile.toml --only lock,design,bench,coverage,mutants
	$(MAKE) tile-global-place
	$(SIGNOFF) run signoff/rsse_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) tile-check

ci:
	$(MAKE) $(CI_TARGETS)

# The sign-off run writes the final netlist and parasitics that the flat
# timing reads; the chain flush runs on the same netlist (SIGNOFF_ORDER).
signoff-tile: tile-abstract
	$(SIGNOFF) run signoff/rsse_tile.toml --record

# The tile signs off first: the top's flat timing reads its final netlist and
# parasitics. Every step runs even where one before it fails, since SIGNOFF
# FAIL and a failed project check exit 1, so the checks on a sign-off run's
# outputs are steps of their own. The target fails at the end, naming each
# failed step. The hand-off views come last.
SIGNOFF_ORDER = signoff-tile scan-tile signoff-top scan-top flat-timing ir-sum \
  $(filter-out signoff-tile signoff-top,$(SIGNOFF_TARGETS)) handoff
signoff:
	@failed=""; \
	for target in $(SIGNOFF_ORDER); do \
	  echo "=== make $$target ($$(date -u +%H:%M:%S))"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "=== make signoff ended ($$(date -u +%H:%M:%S))"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed" >&2; exit 1; fi

# Included last, so that the levels sign off before these tests run.
-include tests/resets/resets.mk
