TOP_WORK ?= build/rsse_top
TOP_RTL ?= $(shell $(PYTHON) flow/scripts/rtl_files.py rsse_top rtl/*.sv)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/rsse_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/rsse_top/base
TOP_KEYS = $(TOP_WORK)/keys
# Block height in um, frozen with the RTL (2,857.68 x 1,905.12 um, 3:2).
TOP_HEIGHT = 1905.12
TILE_VIEWS ?= $(TOP_WORK)/tile_views
# The platform sets MATCH_CELL_FOOTPRINT itself, so only the command line
# frees the repairs' sizing (flow/rsse_top/config.mk).
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/rsse_top/config.mk WORK_HOME=$(TOP_WORK) MATCH_CELL_FOOTPRINT=0 \
    VERILOG_FILES="$(TOP_RTL)" TILE_VIEWS=$(TILE_VIEWS) SRAM_VIEW_DIR=$(SRAM_VIEW_DIR)
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
# Run-time copy of the SRAM's LEF whose Metal4 obstructions become the top's
# own (flow/scripts/sram_lef.py); sign-off names the same copy.
SRAM_VIEW_DIR = $(TOP_WORK)/sram
SRAM_COPY = $(SRAM_VIEW_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(SRAM_COPY): $(SRAM_LEF) flow/scripts/sram_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/sram_lef.py $(SRAM_LEF) $@ $(SRAM_VIEW_DIR)/obstructions.tcl

$(TOP_KEYS)/netlist.key: $(TILE_KEYS)/tools.txt $(TOP_RTL) constraints/rsse_top.sdc flow/rsse_top/config.mk \
    flow/rsse_top/synth.tcl flow/scripts/rtl_files.py FORCE
	$(content_key)

$(TOP_KEYS)/floorplan.key: $(TOP_KEYS)/netlist.key flow/rsse_top/outline.py flow/rsse_top/floorplan.tcl \
    flow/rsse_top/pdn.tcl flow/rsse_top/pdn_post.tcl flow/rsse_top/route.tcl flow/rsse_top/route_layers.tcl flow/lib/scan.tcl \
    flow/lib/tracks.tcl $(SRAM_COPY) FORCE
	$(content_key)

$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key flow/rsse_top/scan.tcl flow/rsse_top/pins.tcl flow/rsse_top/crossing.tcl \
    flow/pins/rsse_top.south flow/rsse_top/south_registers.tcl flow/rsse_top/placed.tcl flow/rsse_top/reset_tree.tcl flow/rsse_top/repair.tcl \
    flow/lib/checks.tcl flow/lib/placement.tcl FORCE
	$(content_key)

# TILE VIEWS
# The routed tile's abstract and its timing views, one written per corner
# (make tile-abstract).
$(TILE_VIEWS)/views.done: $(TILE_WORK)/abstract.done
	@mkdir -p $(TILE_VIEWS)
	cp $(TILE_FINAL)/rsse_tile.lef $(TILE_FINAL)/rsse_tile_slow.lib $(TILE_FINAL)/rsse_tile_typ.lib \
	  $(TILE_FINAL)/rsse_tile_fast.lib $(TILE_VIEWS)/
	touch $@

# SYNTHESIS
# The netlist needs no tile views; the database and the outline do.
$(TOP_WORK)/netlist.done: $(TOP_KEYS)/netlist.key | $(SRAM_COPY)
	@echo "=== rsse_top synthesis: $(TOP_RTL)"
	$(TOP_FLOW) do-yosys-canonicalize do-yosys
	$(PYTHON) flow/scripts/cell_count.py $(TOP_RESULTS)/1_2_yosys.v $(SLOW_LIBERTY) | tee $(TOP_REPORTS)/cell_count.txt
	touch $@

$(TOP_WORK)/synth.done: $(TOP_WORK)/netlist.done $(TOP_KEYS)/floorplan.key $(TILE_VIEWS)/views.done
	$(TOP_FLOW) do-1_synth
	$(PYTHON) flow/rsse_top/outline.py $(TOP_RESULTS)/1_2_yosys.v $(SLOW_LIBERTY) \
	  $(TILE_VIEWS)/rsse_tile.lef $(SRAM_LEF) --height $(TOP_HEIGHT) > $(TOP_WORK)/outline.mk
	cat $(TOP_WORK)/outline.mk
	touch $@

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/synth.done
	$(TOP_FLOW) do-floorplan
	touch $@

$(TOP_WORK)/global_place.done: $(TOP_KEYS)/place.key $(TOP_WORK)/floorplan.done
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/global_place.done
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

.PHONY: top-views top-netlist top-synth top-floorplan top-global-place top-place top-timing top-check
top-views: $(TILE_VIEWS)/views.done
top-netlist: $(TOP_WORK)/netlist.done
top-synth: $(TOP_WORK)/synth.done
top-floorplan: $(TOP_WORK)/floorplan.done
top-global-place: $(TOP_WORK)/global_place.done
top-place: $(TOP_WORK)/place.done

top-timing: $(TOP_WORK)/place.done
	TIMING_ODB=$(TOP_RESULTS)/3_place.odb TILE_VIEWS=$(TILE_VIEWS) SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_top/timing.tcl 2>&1 | tee $(TOP_REPORTS)/placed_timing.txt

top-check: $(TOP_WORK)/place.done
	openroad -python -no_splash -exit flow/scripts/check_floorplan.py rsse_top $(TOP_RESULTS)/3_place.odb

# CLOCK TREE, ROUTING AND FINISHING
# Settings after the tree are in flow/rsse_top/route.mk. The GDS merges the
# routed tile's layout from TILE_GDS.
TILE_GDS ?= $(TILE_FINAL)/6_final.gds
TOP_ROUTE_FLOW = $(ORFS) DESIGN_CONFIG=flow/rsse_top/route.mk WORK_HOME=$(TOP_WORK) MATCH_CELL_FOOTPRINT=0 \
    VERILOG_FILES="$(TOP_RTL)" TILE_VIEWS=$(TILE_VIEWS) SRAM_VIEW_DIR=$(SRAM_VIEW_DIR) TILE_GDS=$(TILE_GDS)

$(TOP_KEYS)/cts.key: $(TOP_KEYS)/place.key flow/rsse_top/cts_pre.tcl flow/rsse_top/cts_post.tcl \
    flow/rsse_top/summary.tcl FORCE
	$(content_key)

$(TOP_KEYS)/grt.key: $(TOP_KEYS)/cts.key flow/rsse_top/route.mk flow/rsse_top/global_route.tcl flow/rsse_top/route_layers.tcl \
    flow/rsse_top/global_routed.tcl flow/rsse_top/routed_repair.tcl flow/rsse_top/sram_metal4.tcl flow/rsse_top/summary.tcl FORCE
	$(content_key)

$(TOP_KEYS)/route.key: $(TOP_KEYS)/grt.key flow/rsse_top/detail_route.tcl flow/rsse_top/routed.tcl FORCE
	$(content_key)

$(TOP_KEYS)/gds.key: $(TOP_KEYS)/route.key $(TILE_GDS) FORCE
	$(content_key)

$(TOP_WORK)/cts.done: $(TOP_KEYS)/cts.key $(TOP_WORK)/place.done
	$(TOP_FLOW) do-cts
	touch $@

# Floorplan and placement changes are judged at global route (top-grt).
$(TOP_WORK)/grt.done: $(TOP_KEYS)/grt.key $(TOP_WORK)/cts.done
	$(TOP_ROUTE_FLOW) do-5_1_grt
	touch $@

# A detailed route that has not ended in two hours does not converge.
$(TOP_WORK)/route.done: $(TOP_KEYS)/route.key $(TOP_WORK)/grt.done
	timeout 7200 $(TOP_ROUTE_FLOW) do-5_2_route
	$(TOP_ROUTE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/route.done
	$(TOP_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(TOP_WORK)/gds.done: $(TOP_KEYS)/gds.key $(TOP_WORK)/final.done
	$(TOP_ROUTE_FLOW) do-gds
	touch $@

$(TILE_GDS):
	@echo "no tile GDS at $@: the top's GDS needs the routed tile's (make tile-final)" >&2
	@exit 1

.PHONY: top-cts top-grt top-route top-final top-cts-timing top-route-timing
top-cts: $(TOP_WORK)/cts.done
top-grt: $(TOP_WORK)/grt.done
top-route: $(TOP_WORK)/route.done
top-final: $(TOP_WORK)/final.done $(TOP_WORK)/gds.done

top-cts-timing: $(TOP_WORK)/cts.done
	TIMING_ODB=$(TOP_RESULTS)/4_cts.odb TIMING_PROPAGATED=1 TILE_VIEWS=$(TILE_VIEWS) SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_top/timing.tcl 2>&1 | tee $(TOP_REPORTS)/cts_timing.txt

top-route-timing: $(TOP_WORK)/final.done
	TIMING_ODB=$(TOP_RESULTS)/6_final.odb TIMING_SPEF=$(TOP_RESULTS)/6_final.spef TIMING_PROPAGATED=1 \
	  TILE_VIEWS=$(TILE_VIEWS) SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_top/timing.tcl 2>&1 | tee $(TOP_REPORTS)/final_timing.txt

# TIMING ECO
# Repair on the routed top with parasitics extracted as at sign-off
# (flow/rsse_top/eco.tcl); the result is the flow variant eco, whose 6_final
# files are the top's. The extraction script is the tile's.
TOP_FINAL = $(TOP_WORK)/results/ihp-sg13g2/rsse_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/rsse_top/eco
TOP_ECO_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/rsse_top/eco
top_flow_value = $$($(TOP_ROUTE_FLOW) -s print-$(1) | sed 's/^$(1): //')

# It starts from the filled database; the eco variant writes its own final
# report.
$(TOP_KEYS)/eco.key: $(TOP_KEYS)/gds.key flow/rsse_tile/eco_extract.tcl flow/rsse_top/eco.tcl flow/rsse_top/routed_repair.tcl flow/rsse_top/route_layers.tcl \
    flow/rsse_top/sram_metal4.tcl flow/rsse_top/summary.tcl flow/lib/eco.tcl FORCE
	$(content_key)

$(TOP_WORK)/eco.done: $(TOP_KEYS)/eco.key $(TOP_WORK)/route.done
	mkdir -p $(TOP_FINAL) $(TOP_ECO_REPORTS) $(TOP_ECO_LOGS)
	$(TOP_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc
	ECO_INPUT=$(TOP_RESULTS)/6_1_fill.odb RESULTS_DIR=$(TOP_FINAL) RCX_RULES=$(RCX_RULES) \
	  openroad -no_splash -exit -threads 8 flow/rsse_tile/eco_extract.tcl > $(TOP_ECO_LOGS)/6_0_extract.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/6_0_extract.log; exit 1; }
	ECO_INPUT=$(TOP_RESULTS)/6_1_fill.odb RESULTS_DIR=$(TOP_FINAL) REPORTS_DIR=$(TOP_ECO_REPORTS) \
	  LEVEL_SDC=constraints/rsse_top.sdc SIGNOFF_MODE=flow TILE_VIEWS=$(TILE_VIEWS) \
	  DONT_USE_CELLS="$(call top_flow_value,DONT_USE_CELLS)" FILL_CELLS="$(call top_flow_value,FILL_CELLS)" \
	  HOLD_SLACK_MARGIN="$(call top_flow_value,HOLD_SLACK_MARGIN)" \
	  DETAILED_ROUTE_END_ITERATION="$(call top_flow_value,DETAILED_ROUTE_END_ITERATION)" \
	  TOP_MAX_VIOLATIONS="$(call top_flow_value,TOP_MAX_VIOLATIONS)" \
	  TOP_MAX_OVERFLOW="$(call top_flow_value,TOP_MAX_OVERFLOW)" \
	  GLOBAL_ROUTE_ARGS="$(call top_flow_value,GLOBAL_ROUTE_ARGS)" RCX_RULES=$(RCX_RULES) \
	  openroad -no_splash -exit -threads 8 flow/rsse_top/eco.tcl > $(TOP_ECO_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.sdc
	$(TOP_ROUTE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# LAST ROUTING VIOLATIONS
# The nets that the ECO's last detailed route left in violation are routed
# again on their own guides (flow/rsse_top/eco_fix.tcl); the filled
# database, the final report and the GDS are then the eco variant's again.
$(TOP_KEYS)/eco_fix.key: $(TOP_KEYS)/eco.key flow/rsse_top/eco_fix.tcl FORCE
	$(content_key)

$(TOP_WORK)/eco_fix.done: $(TOP_KEYS)/eco_fix.key $(TOP_WORK)/eco.done
	ECO_DRC=$(TOP_ECO_REPORTS)/eco_route_drc.rpt RESULTS_DIR=$(TOP_FINAL) REPORTS_DIR=$(TOP_ECO_REPORTS) \
	  DETAILED_ROUTE_END_ITERATION="$(call top_flow_value,DETAILED_ROUTE_END_ITERATION)" \
	  openroad -no_splash -exit -threads 8 flow/rsse_top/eco_fix.tcl > $(TOP_ECO_LOGS)/6_0_eco_fix.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/6_0_eco_fix.log; exit 1; }
	$(TOP_ROUTE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# CLOSING ECO
# Each sign-off miss left after top-eco-fix is fixed at its cell or net
# (flow/rsse_top/eco_final.tcl), and only the nets of changed cells are
# routed again. Its input, the database of top-eco-fix, is kept as
# 6_1_fill_fixed.odb; the result is the eco variant's filled database, final
# report and GDS again. Each corner is timed in a session of its own, as at
# sign-off (eco_final_corner.tcl): the fast and typical sessions name the
# inputs, banks and clock pins to fix, and each session counts its misses.
# A round runs while misses remain, up to ECO_FINAL_ROUNDS; the sessions
# after the last round give the ECO's figures (eco_final_output.*.txt and
# 6_0_final_output_CORNER.log). A placement other than main's (release_1's
# top) left misses that one round did not fix: the fixes of a round change
# the paths that the next one reads.
ECO_FINAL_ROUNDS = 3
ECO_FINAL_CORNER = LEVEL_SDC=constraints/rsse_top.sdc TILE_VIEWS=$(TILE_VIEWS) \
  openroad -no_splash -exit -threads 2 flow/rsse_top/eco_final_corner.tcl

$(TOP_KEYS)/eco_final.key: $(TOP_KEYS)/eco_fix.key flow/rsse_top/eco_final.tcl flow/rsse_top/eco_final_extract.tcl \
    flow/rsse_top/eco_final_corner.tcl flow/rsse_top/limits.tcl FORCE
	$(content_key)

$(TOP_WORK)/eco_final.done: $(TOP_KEYS)/eco_final.key $(TOP_WORK)/eco_fix.done
	if [ ! -f $(TOP_FINAL)/6_1_fill_fixed.odb ] || [ $(TOP_WORK)/eco_fix.done -nt $(TOP_FINAL)/6_1_fill_fixed.odb ]; then \
	  cp $(TOP_FINAL)/6_1_fill.odb $(TOP_FINAL)/6_1_fill_fixed.odb; fi
	cp $(TOP_FINAL)/6_1_fill_fixed.odb $(TOP_FINAL)/eco_final_round.odb
	round=1; \
	while true; do \
	  ECO_INPUT=$(TOP_FINAL)/eco_final_round.odb ECO_SPEF=$(TOP_FINAL)/eco_final_input RCX_RULES=$(RCX_RULES) \
	    openroad -no_splash -exit -threads 8 flow/rsse_top/eco_final_extract.tcl > $(TOP_ECO_LOGS)/6_0_final_r$${round}_extract.log 2>&1 \
	    || { tail -20 $(TOP_ECO_LOGS)/6_0_final_r$${round}_extract.log; exit 1; }; \
	  for corner in fast typ slow; do \
	    ECO_CORNER=$$corner ECO_INPUT=$(TOP_FINAL)/eco_final_round.odb ECO_SPEF=$(TOP_FINAL)/eco_final_input \
	      ECO_LIST=$(TOP_ECO_REPORTS)/eco_final_input.$$corner.txt $(ECO_FINAL_CORNER) \
	      > $(TOP_ECO_LOGS)/6_0_final_r$${round}_$$corner.log 2>&1 || { tail -20 $(TOP_ECO_LOGS)/6_0_final_r$${round}_$$corner.log; exit 1; }; \
	  done; \
	  misses=$$(cat $(TOP_ECO_LOGS)/6_0_final_r$${round}_{fast,typ,slow}.log | awk '/^FINAL .* misses /{n += $$NF; c++} END {print (c == 3 ? n : -1)}'); \
	  echo "closing ECO, round $$round: $$misses misses"; \
	  if [ "$$misses" -lt 0 ]; then echo "closing ECO: a corner session gave no count of misses" >&2; exit 1; fi; \
	  if [ "$$misses" -eq 0 ] || [ $$round -gt $(ECO_FINAL_ROUNDS) ]; then break; fi; \
	  ECO_INPUT=$(TOP_FINAL)/eco_final_round.odb ECO_SPEF=$(TOP_FINAL)/eco_final_input ECO_LISTS=$(TOP_ECO_REPORTS)/eco_final_input \
	    RESULTS_DIR=$(TOP_FINAL) REPORTS_DIR=$(TOP_ECO_REPORTS) LEVEL_SDC=constraints/rsse_top.sdc TILE_VIEWS=$(TILE_VIEWS) \
	    DONT_USE_CELLS="$(call top_flow_value,DONT_USE_CELLS)" FILL_CELLS="$(call top_flow_value,FILL_CELLS)" \
	    DETAILED_ROUTE_END_ITERATION="$(call top_flow_value,DETAILED_ROUTE_END_ITERATION)" \
	    openroad -no_splash -exit -threads 8 flow/rsse_top/eco_final.tcl > $(TOP_ECO_LOGS)/6_0_final_r$${round}.log 2>&1 \
	    || { tail -20 $(TOP_ECO_LOGS)/6_0_final_r$${round}.log; exit 1; }; \
	  cp $(TOP_FINAL)/6_1_fill.odb $(TOP_FINAL)/eco_final_round.odb; \
	  round=$$((round + 1)); \
	done; \
	cp $(TOP_FINAL)/eco_final_round.odb $(TOP_FINAL)/6_1_fill.odb; \
	for corner in fast typ slow; do \
	  cp $(TOP_ECO_LOGS)/6_0_final_r$${round}_$$corner.log $(TOP_ECO_LOGS)/6_0_final_output_$$corner.log; \
	  cp $(TOP_ECO_REPORTS)/eco_final_input.$$corner.txt $(TOP_ECO_REPORTS)/eco_final_output.$$corner.txt; \
	done
	grep -h '^FINAL' $(TOP_ECO_LOGS)/6_0_final_output_*.log
	$(TOP_ROUTE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

.PHONY: top-eco top-eco-fix top-eco-final top-eco-timing
top-eco: $(TOP_WORK)/eco.done
top-eco-fix: $(TOP_WORK)/eco_fix.done
top-eco-final: $(TOP_WORK)/eco_final.done
top-eco-timing: $(TOP_WORK)/eco_final.done
	TIMING_ODB=$(TOP_FINAL)/6_final.odb TIMING_SPEF=$(TOP_FINAL)/6_final.spef TIMING_PROPAGATED=1 \
	  TILE_VIEWS=$(TILE_VIEWS) SIGNOFF_MODE=func \
	  openroad -no_splash -exit -threads 4 flow/rsse_top/timing.tcl 2>&1 | tee $(TOP_ECO_REPORTS)/eco_timing.txt

# CI
# The top is not placed in CI: its constraints are held to the limits on the netlist.
CI_TARGETS += ci-top

.PHONY: ci-top
ci-top: $(SRAM_COPY)
	$(SIGNOFF) run signoff/rsse_top.toml --only lock,design,bench,coverage,mutants
	$(MAKE) top-netlist
	$(SIGNOFF) run signoff/rsse_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# SIGN-OFF
# The sign-off run. Its chain flush, the flat recursion timing across both
# levels and the end-to-end IR sum follow it in make signoff.
SIGNOFF_TARGETS += signoff-top

.PHONY: signoff-top ir-sum
signoff-top: top-eco-final
	$(SIGNOFF) run signoff/rsse_top.toml --record

ir-sum:
	$(PYTHON) flow/scripts/ir_sum.py
