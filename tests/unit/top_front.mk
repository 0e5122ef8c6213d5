FB_TAPS ?= 3
BUILD ?= build/unit
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LIBRARY := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
# Icarus: the cell models' timing checks are not supported and are skipped.
IVERILOG := iverilog -g2012 -DRSSE_FB_TAPS=$(FB_TAPS)
PACKAGE := rtl/rsse_pkg.sv rtl/rsse_clock_gate.sv

.PHONY: all gold lms ring
all: gold lms ring

gold:
	mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/gold.vvp -s test_gold $(PACKAGE) rtl/rsse_gold.sv tests/unit/test_gold.sv $(LIBRARY)
	vvp -n $(BUILD)/gold.vvp | tee $(BUILD)/gold.log
	grep -q '^PASS' $(BUILD)/gold.log

lms:
	mkdir -p $(BUILD)
	python3 tests/unit/lms_vectors.py 1 $(FB_TAPS) > $(BUILD)/lms.vectors
	$(IVERILOG) -o $(BUILD)/lms.vvp -s test_lms $(PACKAGE) rtl/rsse_lms.sv tests/unit/test_lms.sv $(LIBRARY)
	vvp -n $(BUILD)/lms.vvp +vectors=$(BUILD)/lms.vectors | tee $(BUILD)/lms.log
	grep -q '^PASS' $(BUILD)/lms.log

# Ring clock phases against clk, in ns.
PHASES := 0 1.7 3.3 5.9 13.1 27.4

ring:
	mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/ring.vvp -s test_ring $(PACKAGE) rtl/rsse_sync.sv rtl/rsse_reset_sync.sv \
	  rtl/rsse_ring.sv rtl/rsse_config.sv tests/unit/test_ring.sv $(LIBRARY)
	for phase in $(PHASES); do vvp -n $(BUILD)/ring.vvp +phase=$$phase; done | tee $(BUILD)/ring.log
	test "$$(grep -c '^PASS' $(BUILD)/ring.log)" = "$(words $(PHASES))"
