# HAND-OFF VIEWS
# Everything goes to build/handoff from the final databases of both levels
# (flow variant eco). make handoff first builds those databases; a checkout
# that already holds them from another build can skip that with HANDOFF_FLOW=
# and name the run with RUN=.
HANDOFF ?= build/handoff
HANDOFF_FLOW ?= $(TILE_WORK)/abstract.done $(TOP_WORK)/eco_final.done
RUN ?=
TILE_RUN ?= $(RUN)
TOP_RUN ?= $(RUN)
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
TILE_COMMIT ?= $(HANDOFF_COMMIT)
TOP_COMMIT ?= $(HANDOFF_COMMIT)

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_SESSION = openroad -no_splash -exit -threads 4
TILE_SDC = constraints/rsse_tile.sdc constraints/rsse_tile_static.sdc
TOP_SDC = constraints/rsse_top.sdc

HANDOFF_VIEWS = \
  $(HANDOFF)/gds/rsse_tile.gds $(HANDOFF)/gds/rsse_top.gds \
  $(HANDOFF)/lef/rsse_tile.lef $(HANDOFF)/lef/rsse_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/rsse_tile_$(corner).lib $(HANDOFF)/lib/rsse_top_$(corner).lib) \
  $(HANDOFF)/netlist/rsse_tile.v $(HANDOFF)/netlist/rsse_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/rsse_tile_$(corner).spef $(HANDOFF)/spef/rsse_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/rsse_tile_$(mode).sdc $(HANDOFF)/sdc/rsse_top_$(mode).sdc) \
  $(HANDOFF)/pins/rsse_top.south $(HANDOFF)/rtl/rsse_rtl.tar.gz

# Two make passes, so that the views' rules see the databases that the flow
# has just written.
.PHONY: handoff handoff-views handoff-check
handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-figures
	$(PYTHON) flow/scripts/handoff_manifest.py --handoff $(HANDOFF) --commit $(HANDOFF_COMMIT) --run "$(RUN)" \
	  --rtl-commit $(HANDOFF_RTL_COMMIT) \
	  --database rsse_tile $(TILE_FINAL)/6_final.odb "$(TILE_RUN)" $(TILE_COMMIT) \
	  --database rsse_top $(TOP_FINAL)/6_final.odb "$(TOP_RUN)" $(TOP_COMMIT) \
	  --signoff build/signoff > $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# The block's pins, then the same check on a copy with two south pins swapped,
# which must fail.
handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	$(PYTHON) flow/scripts/check_pins.py --lef $(HANDOFF)/lef/rsse_top.lef \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/rsse_top_$(corner).lib) \
	  --netlist $(HANDOFF)/netlist/rsse_top.v --order $(HANDOFF)/pins/rsse_top.south | tee $(HANDOFF_LOGS)/check_pins.txt
	$(PYTHON) tests/handoff/swapped_pins.py --lef $(HANDOFF)/lef/rsse_top.lef \
	  --liberty $(HANDOFF)/lib/rsse_top_slow.lib --netlist $(HANDOFF)/netlist/rsse_top.v \
	  --order $(HANDOFF)/pins/rsse_top.south --work $(HANDOFF_LOGS)/swapped | tee $(HANDOFF_LOGS)/swapped_pins.txt

# LAYOUT, NETLISTS, PIN ORDER
# The top's GDS already holds the tile's layout.
$(HANDOFF)/gds/rsse_tile.gds: $(TILE_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gds/rsse_top.gds: $(TOP_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/netlist/rsse_tile.v: $(TILE_FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/netlist/rsse_top.v: $(TOP_FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pins/rsse_top.south: flow/pins/rsse_top.south
	@mkdir -p $(@D)
	cp $< $@

# The RTL and the model that the top's database was built from, as
# committed at that commit.
HANDOFF_RTL_COMMIT = $(patsubst %-dirty,%,$(TOP_COMMIT))
$(HANDOFF)/rtl/rsse_rtl.tar.gz: FORCE
	@mkdir -p $(@D)
	git archive --format=tar.gz --prefix=rsse/ -o $@.new $(HANDOFF_RTL_COMMIT) rtl model
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ABSTRACTS
# The tile's abstract is the one that the top was built with (make tile-abstract).
$(HANDOFF)/lef/rsse_tile.lef: $(TILE_FINAL)/rsse_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/rsse_top.lef: $(TOP_FINAL)/6_final.odb flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_LEF=$@ $(HANDOFF_SESSION) flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/lef_rsse_top.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lef_rsse_top.log; exit 1; }

# PARASITICS
# One extraction for each level gives all three corners.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/rsse_tile_$(corner).spef) &: $(TILE_FINAL)/6_final.odb flow/handoff/extract.tcl
	@mkdir -p $(HANDOFF)/spef $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF)/spef/rsse_tile RCX_RULES=$(RCX_RULES) \
	  $(HANDOFF_SESSION) flow/handoff/extract.tcl > $(HANDOFF_LOGS)/extract_rsse_tile.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/extract_rsse_tile.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/rsse_top_$(corner).spef) &: $(TOP_FINAL)/6_final.odb flow/handoff/extract.tcl
	@mkdir -p $(HANDOFF)/spef $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF)/spef/rsse_top RCX_RULES=$(RCX_RULES) \
	  $(HANDOFF_SESSION) flow/handoff/extract.tcl > $(HANDOFF_LOGS)/extract_rsse_top.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/extract_rsse_top.log; exit 1; }

# LIBERTY
# One session for each corner. The block's view takes the tile's view of the
# same corner.
$(HANDOFF)/lib/rsse_tile_%.lib: $(HANDOFF)/spef/rsse_tile_%.spef $(TILE_FINAL)/6_final.odb $(TILE_SDC) \
    flow/handoff/design.tcl flow/handoff/timing_model.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=rsse_tile HANDOFF_CORNER=$* HANDOFF_ODB=$(TILE_FINAL)/6_final.odb HANDOFF_SDC="$(TILE_SDC)" \
	  HANDOFF_SPEF=$< HANDOFF_LIB=$@ \
	  $(HANDOFF_SESSION) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/lib_rsse_tile_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lib_rsse_tile_$*.log; exit 1; }

$(HANDOFF)/lib/rsse_top_%.lib: $(HANDOFF)/spef/rsse_top_%.spef $(HANDOFF)/lib/rsse_tile_%.lib $(TOP_FINAL)/6_final.odb \
    $(TOP_SDC) flow/handoff/design.tcl flow/handoff/timing_model.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=rsse_top HANDOFF_CORNER=$* HANDOFF_ODB=$(TOP_FINAL)/6_final.odb HANDOFF_SDC="$(TOP_SDC)" \
	  HANDOFF_TILE_LIB=$(HANDOFF)/lib/rsse_tile_$*.lib HANDOFF_SPEF=$< HANDOFF_LIB=$@ \
	  $(HANDOFF_SESSION) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/lib_rsse_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lib_rsse_top_$*.log; exit 1; }

# CONSTRAINTS
# Written at slow, where the port budgets count from that corner's mean
# clock arrival.
$(HANDOFF)/sdc/rsse_tile_%.sdc: $(HANDOFF)/spef/rsse_tile_slow.spef $(TILE_FINAL)/6_final.odb $(TILE_SDC) \
    flow/handoff/design.tcl flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=rsse_tile HANDOFF_CORNER=slow HANDOFF_MODE=$* HANDOFF_ODB=$(TILE_FINAL)/6_final.odb \
	  HANDOFF_SDC="$(TILE_SDC)" HANDOFF_SPEF=$< HANDOFF_MODE_SDC=$@ \
	  $(HANDOFF_SESSION) flow/handoff/mode_sdc.tcl > $(HANDOFF_LOGS)/sdc_rsse_tile_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_rsse_tile_$*.log; exit 1; }

$(HANDOFF)/sdc/rsse_top_%.sdc: $(HANDOFF)/spef/rsse_top_slow.spef $(HANDOFF)/lib/rsse_tile_slow.lib \
    $(TOP_FINAL)/6_final.odb $(TOP_SDC) flow/handoff/design.tcl flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=rsse_top HANDOFF_CORNER=slow HANDOFF_MODE=$* HANDOFF_ODB=$(TOP_FINAL)/6_final.odb \
	  HANDOFF_SDC="$(TOP_SDC)" HANDOFF_TILE_LIB=$(HANDOFF)/lib/rsse_tile_slow.lib HANDOFF_SPEF=$< \
	  HANDOFF_MODE_SDC=$@ \
	  $(HANDOFF_SESSION) flow/handoff/mode_sdc.tcl > $(HANDOFF_LOGS)/sdc_rsse_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_rsse_top_$*.log; exit 1; }

# FIGURES
# The figures that the integration notes quote: pins, clock tree paths, mean
# clock arrival and the worst slack of each port group, one session a corner.
.PHONY: handoff-figures
handoff-figures: $(HANDOFF)/figures.txt

$(HANDOFF)/figures.txt: $(HANDOFF_VIEWS) flow/handoff/figures.tcl flow/handoff/design.tcl \
    flow/scripts/handoff_figures.py flow/scripts/check_pins.py $(TOP_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/spef/rsse_top_$$corner.spef \
	    HANDOFF_TILE_LIB=$(HANDOFF)/lib/rsse_tile_$$corner.lib \
	    $(HANDOFF_SESSION) flow/handoff/figures.tcl > $(HANDOFF_LOGS)/figures_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/figures_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/scripts/handoff_figures.py --handoff $(HANDOFF) \
	  --sessions $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/figures_$(corner).log) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@
