# Project checks beside sign-off, on the final stage of both levels under $(BUILD)
#   make checks              all of them, each run even when another fails
#   make check-scan BUILD=/path/to/build
#   make check-flat FLAT_HOLD_MARGIN=0.05
#   make check-spares
#   make check-fill          each level's filled GDS against its unfilled one, fill alone added
#   make check-wide-space    spaces beside wide metal lines in both levels' filled GDS
#   make check-eco           slack through the patched cells of the block
#   make check-layers        the block's GDS against its base, routing layers only changed
#   make timing-split LEVEL=prach_tile   the flow's final slack against sign-off's, setting by setting
#   make fill-timing LEVEL=grazer_prach  setup and hold with the fill of the level's filled GDS
# check-eco and check-layers judge a metal-only change (eco/LEVEL.patch on a
# base under build/base), so they are not among the checks of a release that
# places every cell anew.

CHECK_DIR = $(BUILD)/checks
CHECK_THREADS ?= 2
PYTHON_EXE ?= python3
FLAT_CORNERS ?= slow fast
FLAT_SETUP_MARGIN ?= 0
FLAT_HOLD_MARGIN ?= 0
FLOORPLAN_LEVELS := prach_tile grazer_prach
SPARE_LEVELS := prach_tile grazer_prach
CHECKS := flat scan xprop gds fill wide-space ir $(addprefix floorplan-,$(FLOORPLAN_LEVELS)) spares
.PHONY: checks $(addprefix check-,$(CHECKS))

# One sta session per corner; both corners run even if the first fails. The
# rows of both corners are gathered in flat_timing.csv.
check-flat:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/flat_timing.csv
	@failed=""; for corner in $(FLAT_CORNERS); do \
	  rm -f $(CHECK_DIR)/flat_$$corner.csv; \
	  BUILD=$(BUILD) CORNER=$$corner CSV=$(CHECK_DIR)/flat_$$corner.csv SETUP_MARGIN=$(FLAT_SETUP_MARGIN) HOLD_MARGIN=$(FLAT_HOLD_MARGIN) \
	    sta -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	    > $(CHECK_DIR)/flat_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  sed -n '/^flat timing/,/^Startpoint/p' $(CHECK_DIR)/flat_$$corner.log | grep -v "^Startpoint" || true; \
	  grep -E "^(pass |FAIL |Error)" $(CHECK_DIR)/flat_$$corner.log || true; \
	  grep -qE "^(pass|FAIL) flat" $(CHECK_DIR)/flat_$$corner.log || echo "FAIL flat $$corner: no verdict"; \
	done; \
	csvs=$$(for corner in $(FLAT_CORNERS); do ls $(CHECK_DIR)/flat_$$corner.csv 2>/dev/null || true; done); \
	if [ -n "$$csvs" ]; then awk 'FNR > 1 || NR == 1' $$csvs > $(CHECK_DIR)/flat_timing.csv; fi; \
	test -z "$$failed"

check-scan:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/scan_shift.py --build $(BUILD) --work $(CHECK_DIR)/scan_shift 2>&1 | tee $(CHECK_DIR)/scan_shift.log

check-xprop:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/xprop.py --work $(CHECK_DIR)/xprop 2>&1 | tee $(CHECK_DIR)/xprop.log

check-gds:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_gds.py --build $(BUILD) 2>&1 | tee $(CHECK_DIR)/check_gds.log

# The tile is compared even if the block fails
check-fill:
	@mkdir -p $(CHECK_DIR)
	@failed=""; for level in prach_tile grazer_prach; do \
	  $(PYTHON_EXE) scripts/gds_xor.py $(BUILD)/$$level/12_final.gds $(BUILD)/$$level/13_fill.gds $$level \
	    > $(CHECK_DIR)/fill_$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep -E "^(gds_xor|pass|FAIL)" $(CHECK_DIR)/fill_$$level.log || echo "FAIL gds_xor $$level: no verdict"; \
	done; test -z "$$failed"

# The kit's deck leaves out a space between two wide shapes (M5.e and the
# like), so both levels are measured here as well
check-wide-space:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/wide_space.py --self-test $(BUILD)/$(TILE)/13_fill.gds $(BUILD)/grazer_prach/13_fill.gds \
	  2>&1 | tee $(CHECK_DIR)/wide_space.log

check-ir:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/ir_total.py --build $(BUILD) 2>&1 | tee $(CHECK_DIR)/ir_total.log

# Spare cells of both levels, the block checked even if the tile fails
check-spares:
	@mkdir -p $(CHECK_DIR)
	@failed=""; for level in $(SPARE_LEVELS); do \
	  LEVEL=$$level DB=$(BUILD)/$$level/12_final.odb openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	    scripts/check_spares.tcl > $(CHECK_DIR)/spares_$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep -E "^(pass|FAIL|gap)" $(CHECK_DIR)/spares_$$level.log || true; \
	  grep -qE "^(pass|FAIL) spares $$level:" $(CHECK_DIR)/spares_$$level.log \
	    || { echo "FAIL spares $$level: no verdict"; failed="$$failed $$level"; }; \
	done; \
	test -z "$$failed"

# Floorplan targets held to the final layout of each level
$(addprefix check-floorplan-,$(FLOORPLAN_LEVELS)): check-floorplan-%:
	@$(MAKE) --no-print-directory LEVEL=$* check-floorplan CHECK_DB=12_final

checks:
	@failed=""; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "pass checks"

# Setup at slow and hold at fast through every cell that the block's patch
# connects, on the final database with the final stage's corner SPEFs
check-eco:
	@mkdir -p $(CHECK_DIR)
	LEVEL=grazer_prach BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/eco_paths.tcl \
	  > $(CHECK_DIR)/eco_paths.log 2>&1 || { tail -3 $(CHECK_DIR)/eco_paths.log; exit 1; }
	grep -E "^(worst|pass|FAIL)" $(CHECK_DIR)/eco_paths.log

# A metal-only change: against the base's GDS, only the routing layers up to
# Metal5 and their vias may differ, and every cell keeps its placement
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
check-layers:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(BUILD)/base/grazer_prach/12_final.gds $(BUILD)/grazer_prach/12_final.gds \
	  grazer_prach $(ECO_LAYERS) > $(CHECK_DIR)/layers.log 2>&1 || { grep -E "^(changed|FAIL)" $(CHECK_DIR)/layers.log; exit 1; }
	grep -E "^(changed|placements|pass)" $(CHECK_DIR)/layers.log

# The flow's final timing taken to sign-off's one setting at a time, on
# sign-off's 20 worst setup (slow) and hold (fast) endpoints, with the
# global-route estimate ahead of it. One openroad session per side and step,
# SPLIT_JOBS at a time, each on one thread.
SPLIT_STEPS := groute flow views liberty rc extraction mode order clocks ocv checks
SPLIT_JOBS ?= 3
SIGNOFF_RUNS ?= $(BUILD)/signoff
SPLIT_DIR ?= $(CHECK_DIR)/timing_split/$(LEVEL)
timing-split:
	@test -n "$(LEVEL)" || { echo "FAIL timing_split: no LEVEL"; exit 1; }
	@mkdir -p $(SPLIT_DIR)
	@rm -f $(SPLIT_DIR)/*.tsv
	@for side in setup hold; do for step in $(SPLIT_STEPS); do echo $$side $$step; done; done | \
	  xargs -P $(SPLIT_JOBS) -n 2 sh -c 'LEVEL=$(LEVEL) BUILD=$(BUILD) SIGNOFF=$(SIGNOFF_RUNS)/$(LEVEL) WORK=$(SPLIT_DIR) \
	    SIDE=$$0 STEP=$$1 openroad -no_init -no_splash -exit scripts/timing_split.tcl > $(SPLIT_DIR)/$$0.$$1.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(SPLIT_DIR)/$$0.$$1.log || tail -3 $(SPLIT_DIR)/$$0.$$1.log; exit 255; }'
	@LEVEL=$(LEVEL) BUILD=$(BUILD) SIGNOFF=$(SIGNOFF_RUNS)/$(LEVEL) WORK=$(SPLIT_DIR) STEP=table tclsh scripts/timing_split.tcl

# Setup at slow and hold at fast with a level's metal fill, from its filled
# GDS, extracted as grounded metal and set against the same extraction
# without it. It is a measurement and not one of the checks, and fails only
# when the fill cannot be read or the extraction does not see it.
GDS ?= $(BUILD)/$(LEVEL)/13_fill.gds
FILL_TIMING_DIR ?= $(BUILD)/fill_timing/$(LEVEL)
FILL_TIMING_THREADS ?= 4
FILL_TIMING_JOBS ?= 2
FILL_TIMING_MODES ?= func shift
FILL_TIMING_RUN = LEVEL=$(LEVEL) BUILD=$(BUILD) WORK=$(FILL_TIMING_DIR) THREADS=$(FILL_TIMING_THREADS) \
  MODES="$(FILL_TIMING_MODES)" RECTS=$(FILL_TIMING_DIR)/fill_rects.txt
.PHONY: fill-timing
fill-timing:
	@mkdir -p $(FILL_TIMING_DIR)
	@rm -f $(FILL_TIMING_DIR)/*.capacitance $(FILL_TIMING_DIR)/*.slack $(FILL_TIMING_DIR)/*.txt
	$(PYTHON_EXE) scripts/fill_rects.py $(GDS) $(LEVEL) $(FILL_TIMING_DIR)/fill_rects.txt
	@echo baseline fill | tr ' ' '\n' | xargs -P $(FILL_TIMING_JOBS) -I {} sh -c '$(FILL_TIMING_RUN) STEP=extract PARASITICS={} \
	  openroad -no_init -no_splash -exit -threads $(FILL_TIMING_THREADS) scripts/fill_timing.tcl \
	  > $(FILL_TIMING_DIR)/extract_{}.log 2>&1 || { grep -E "^(FAIL|Error)" $(FILL_TIMING_DIR)/extract_{}.log \
	  || tail -3 $(FILL_TIMING_DIR)/extract_{}.log; exit 255; }'
	@grep -h "^fill:" $(FILL_TIMING_DIR)/extract_fill.log
	@$(FILL_TIMING_RUN) STEP=capacitance tclsh scripts/fill_timing.tcl
	@for mode in $(FILL_TIMING_MODES); do for corner in slow fast; do for parasitics in baseline fill; do \
	  echo $$mode $$corner $$parasitics; done; done; done | \
	  xargs -P $(FILL_TIMING_JOBS) -n 3 sh -c '$(FILL_TIMING_RUN) STEP=time MODE=$$0 CORNER=$$1 PARASITICS=$$2 \
	    openroad -no_init -no_splash -exit -threads $(FILL_TIMING_THREADS) scripts/fill_timing.tcl \
	    > $(FILL_TIMING_DIR)/time_$$0.$$1.$$2.log 2>&1 || { grep -E "^(FAIL|Error)" $(FILL_TIMING_DIR)/time_$$0.$$1.$$2.log \
	    || tail -3 $(FILL_TIMING_DIR)/time_$$0.$$1.$$2.log; exit 255; }; grep -E "worst" $(FILL_TIMING_DIR)/time_$$0.$$1.$$2.log'
	@$(FILL_TIMING_RUN) STEP=table tclsh scripts/fill_timing.tcl
