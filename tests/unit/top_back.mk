FB_TAPS ?= 3
BUILD ?= build/unit
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# FUNCTIONAL selects the macro model without timing checks, which Verilator cannot run.
MACRO := +define+FUNCTIONAL $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DRSSE_FB_TAPS=$(FB_TAPS)
PACKAGE := rtl/rsse_pkg.sv rtl/rsse_clock_gate.sv tests/unit/sg13g2_slgcp_1.v

.PHONY: all best_state best_state_spread best_state_reset survivor recompute tile_quad
all: best_state best_state_spread best_state_reset survivor recompute tile_quad

best_state:
	mkdir -p $(BUILD)
	python3 tests/unit/best_state_vectors.py 1 1000 > $(BUILD)/best_state.vectors
	$(VERILATOR) --Mdir $(BUILD)/best_state -o test_best_state --top-module test_best_state \
	  $(PACKAGE) rtl/rsse_best_state.sv tests/unit/test_best_state.sv
	$(BUILD)/best_state/test_best_state +vectors=$(BUILD)/best_state.vectors | tee $(BUILD)/best_state.log
	grep -q '^PASS' $(BUILD)/best_state.log

survivor:
	mkdir -p $(BUILD)
	python3 tests/unit/survivor_vectors.py 1 3000 $(BUILD)/survivor.stimulus $(BUILD)/survivor.expected
	$(VERILATOR) --Mdir $(BUILD)/survivor -o test_survivor --top-module test_survivor \
	  $(PACKAGE) $(MACRO) rtl/rsse_sram.sv rtl/rsse_best_state.sv rtl/rsse_survivor.sv tests/unit/test_survivor.sv
	$(BUILD)/survivor/test_survivor +stimulus=$(BUILD)/survivor.stimulus +expected=$(BUILD)/survivor.expected | tee $(BUILD)/survivor.log
	grep -q '^PASS' $(BUILD)/survivor.log

recompute:
	mkdir -p $(BUILD)
	python3 tests/unit/recompute_vectors.py 1 2000 $(FB_TAPS) $(BUILD)/recompute.stimulus $(BUILD)/recompute.expected
	$(VERILATOR) --Mdir $(BUILD)/recompute -o test_recompute --top-module test_recompute \
	  $(PACKAGE) $(MACRO) rtl/rsse_sram.sv rtl/rsse_sample_delay.sv rtl/rsse_reorder.sv rtl/rsse_tap_multiples.sv \
	  rtl/rsse_tap_product.sv rtl/rsse_carry_save.sv rtl/rsse_recompute.sv \
	  rtl/rsse_output.sv tests/unit/test_recompute.sv
	$(BUILD)/recompute/test_recompute +stimulus=$(BUILD)/recompute.stimulus +expected=$(BUILD)/recompute.expected | tee $(BUILD)/recompute.log
	grep -q '^PASS' $(BUILD)/recompute.log

TILE := rtl/rsse_acs.sv rtl/rsse_branch_metric.sv rtl/rsse_carry_save.sv rtl/rsse_compare.sv rtl/rsse_prefix_adder.sv \
  rtl/rsse_corrected_sample.sv rtl/rsse_feedback_sum.sv rtl/rsse_slicer.sv rtl/rsse_tap_multiples.sv \
  rtl/rsse_tap_product.sv rtl/rsse_tile.sv

tile_quad:
	mkdir -p $(BUILD)
	python3 tests/unit/tile_quad_vectors.py --out $(BUILD)/tile_quad --taps $(FB_TAPS)
	$(VERILATOR) --Mdir $(BUILD)/tile_quad_model -o tile_quad_tb --top-module tile_quad_tb \
	  $(PACKAGE) $(TILE) tests/unit/tile_quad_tb.sv
	$(BUILD)/tile_quad_model/tile_quad_tb +vectors=$(BUILD)/tile_quad | tee $(BUILD)/tile_quad.log
	grep -q '^PASS' $(BUILD)/tile_quad.log

# A spread of 2^13 must trip the assertion.
best_state_spread: best_state
	! $(BUILD)/best_state/test_best_state +vectors=$(BUILD)/best_state.vectors +spread > $(BUILD)/best_state_spread.log 2>&1
	grep -q 'Assertion failed' $(BUILD)/best_state_spread.log

# From a random start with rst_n low, the spread assertion must stay quiet.
RESET_SEEDS := 1 2 3 4 5 6

best_state_reset:
	mkdir -p $(BUILD)
	$(VERILATOR) --Mdir $(BUILD)/best_state_reset -o test_best_state_reset --top-module test_best_state_reset \
	  $(PACKAGE) rtl/rsse_best_state.sv tests/unit/test_best_state_reset.sv
	for seed in $(RESET_SEEDS); do \
	  echo "seed $$seed"; \
	  $(BUILD)/best_state_reset/test_best_state_reset +verilator+rand+reset+2 +verilator+seed+$$seed 2>&1 || true; \
	done | tee $(BUILD)/best_state_reset.log
	@if grep -q 'Assertion failed' $(BUILD)/best_state_reset.log; then \
	  echo "FAIL best_state_reset: the spread assertion in rsse_best_state fired while rst_n was low"; \
	  exit 1; \
	fi
	test "$$(grep -c '^PASS' $(BUILD)/best_state_reset.log)" = "$(words $(RESET_SEEDS))"
