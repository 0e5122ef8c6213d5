# FLAT TIMING
# Both levels' final netlists and the parasitics that sign-off extracted from
# them, one sta session for each corner. CORNER in a SPEF path stands for the
# corner's name in sign-off (FLAT_SPEF_slow, FLAT_SPEF_fast). A SPEF of none reads no parasitics, and FLAT_CLOCKS=ideal
# suits netlists without a clock tree.
FLAT_WORK ?= build/flat
FLAT_TILE_NETLIST ?= build/signoff/rsse_tile/layout/final.v
FLAT_TILE_SPEF ?= build/signoff/rsse_tile/parasitics/CORNER.spef
FLAT_TOP_NETLIST ?= build/signoff/rsse_top/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/rsse_top/parasitics/CORNER.spef
FLAT_SDC ?= constraints/rsse_top.sdc
FLAT_CLOCKS ?= propagated
FLAT_CORNERS ?= slow fast
FLAT_SPEF_slow = slow_1p08V_125C
FLAT_SPEF_fast = fast_1p32V_m40C
# Drivers that may lack parasitics, unannotated or partly annotated together.
FLAT_UNANNOTATED_LIMIT ?= 10

# Every corner runs, and the target fails after the last if any failed or
# ended without its verdict.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@failed=""; \
	for corner in $(FLAT_CORNERS); do \
	  report=$(FLAT_WORK)/flat_recursion_$$corner.txt; \
	  tile_spef="$(FLAT_TILE_SPEF)"; top_spef="$(FLAT_TOP_SPEF)"; \
	  case $$corner in slow) name=$(FLAT_SPEF_slow);; fast) name=$(FLAT_SPEF_fast);; *) name=$$corner;; esac; \
	  echo "=== flat recursion timing, $$corner: $$report"; \
	  start=$$(date +%s); \
	  FLAT_CORNER=$$corner TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    TILE_SPEF=$${tile_spef//CORNER/$$name} TOP_SPEF=$${top_spef//CORNER/$$name} \
	    FLAT_SDC=$(FLAT_SDC) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	    FLOW_HOME=$(FLOW_HOME) \
	    sta -no_splash -exit -threads 4 flow/flat/flat_timing.tcl > $$report 2>&1 && grep -q '^FLAT RECURSION PASS' $$report \
	    || failed="$$failed $$corner"; \
	  grep -E '^(SUMMARY|FLAT RECURSION)' $$report || tail -5 $$report; \
	  echo "$$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed at$$failed" >&2; exit 1; fi
