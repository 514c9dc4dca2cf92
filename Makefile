# Physical flow of Grazer-PRACH
#   make signoff             both levels from the RTL, sign-off, checks and hand-off
#   make tile-final          the tile through GDS
#   make top-final           the block, against the routed tile's views
#   make top-gdsfill         both levels' GDS with fill
#   make LEVEL=prach_tile cts THREADS=4

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan scan grid place spares detail cts groute droute antenna postroute fill cap_eco eco eco_route \
        final gdsfill abstract ci-flow signoff signoff-release check-floorplan clean-level pictures base base-check

BUILD ?= build
RTL_DIR ?= rtl
LEVEL ?= prach_tile
TILE := prach_tile
# Threads for every tool run, pinned per level since results repeat exactly
# only at a fixed count: the signed-off tile was built at 4, the block at 8
TILE_THREADS ?= 4
TOP_THREADS ?= 8
THREADS ?= $(if $(filter $(TILE),$(LEVEL)),$(TILE_THREADS),$(TOP_THREADS))
export THREADS BUILD RTL_DIR LEVEL

B := $(BUILD)/$(LEVEL)
export BUILD_DIR := $(B)
RTL_FILES := $(shell python3 flow/rtl_files.py $(LEVEL) $(RTL_DIR))
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SETTINGS := flow/kit.tcl flow/$(LEVEL)/settings.tcl
SDC := $(wildcard constraints/$(LEVEL)_*.sdc)
COMMON := $(SETTINGS) flow/common.tcl $(SDC) $(wildcard flow/$(LEVEL)/*.tcl)

# The tile's views that the block is built against, and the stage they come from
ABSTRACT_FROM ?= 12_final
export ABSTRACT_FROM
TILE_VIEWS := $(BUILD)/$(TILE)/$(TILE).lef $(foreach corner,slow typ fast,$(BUILD)/$(TILE)/$(TILE)_$(corner).lib)
ifneq ($(LEVEL),$(TILE))
LEVEL_VIEWS := $(TILE_VIEWS)
COMMON += $(TILE_VIEWS)
$(TILE_VIEWS): FORCE
	$(MAKE) LEVEL=$(TILE) THREADS=$(TILE_THREADS) abstract
endif

# Synthesis
$(B)/stamps/synth: FORCE
	@flow/stamp.sh $@ $(RTL_FILES) flow/synth.tcl flow/abc.script $(SETTINGS)
$(B)/1_synth.v: $(B)/stamps/synth
	@mkdir -p $(B)/logs $(B)/reports
	TMPDIR=/tmp yosys -q -l $(B)/logs/synth.log -c flow/synth.tcl
	mv $@.tmp $@
synth: $(B)/1_synth.v

# Warnings of an SDC name that matches nothing
UNMATCHED := STA-036[0-9]|STA-047[01]

# A level may replace a stage's script with flow/LEVEL/stage_NAME.tcl
stage_script = $(firstword $(wildcard flow/$(LEVEL)/stage_$(1).tcl) flow/$(1).tcl)

# One OpenROAD stage: name, input checkpoint, output checkpoint, more inputs
define stage
$(B)/stamps/$(1): $(2) $(4) FORCE
	@flow/stamp.sh $$@ $(2) $(call stage_script,$(1)) $(COMMON) $(4)
$(3): $(B)/stamps/$(1)
	@mkdir -p $(B)/logs $(B)/reports
	$(OPENROAD) $(call stage_script,$(1)) 2>&1 | tee $(B)/logs/$(1).log > /dev/null
	@test -f $(3)
	@! grep -E "$(UNMATCHED)" $(B)/logs/$(1).log || { echo "$(1): a constraint names nothing"; rm -f $(3); exit 1; }
$(1): $(3)
endef

$(eval $(call stage,floorplan,$(B)/1_synth.v,$(B)/2_floorplan.odb,$(LEVEL_VIEWS)))
$(eval $(call stage,scan,$(B)/2_floorplan.odb,$(B)/3_scan.odb))
$(eval $(call stage,grid,$(B)/3_scan.odb,$(B)/4_grid.odb))
$(eval $(call stage,place,$(B)/4_grid.odb,$(B)/5_place.odb,flow/stitch.tcl))
# SPARES=0 is a trial without the spare cells: 5_spares.odb is then a copy of
# the placement, so detail reads 5_place.odb as it was before the spares stage
SPARES ?= 1
ifeq ($(SPARES),1)
$(eval $(call stage,spares,$(B)/5_place.odb,$(B)/5_spares.odb))
else
$(B)/stamps/spares: $(B)/5_place.odb FORCE
	@flow/stamp.sh $@ $(B)/5_place.odb
$(B)/5_spares.odb: $(B)/stamps/spares
	cp $(B)/5_place.odb $@
spares: $(B)/5_spares.odb
endif
$(eval $(call stage,detail,$(B)/5_spares.odb,$(B)/6_detail.odb))
$(eval $(call stage,cts,$(B)/6_detail.odb,$(B)/7_cts.odb))
$(eval $(call stage,groute,$(B)/7_cts.odb,$(B)/8_groute.odb,flow/downsize.tcl))
$(eval $(call stage,droute,$(B)/8_groute.odb,$(B)/9_droute.odb))
$(eval $(call stage,antenna,$(B)/9_droute.odb,$(B)/10_antenna.odb))
# Both levels repair against extracted parasitics after routing, then fill
$(eval $(call stage,postroute,$(B)/10_antenna.odb,$(B)/10_postroute.odb,flow/extract.tcl flow/spef_corners.tcl flow/postroute_round.tcl))
FILL_FROM := $(B)/10_postroute.odb
$(eval $(call stage,fill,$(FILL_FROM),$(B)/11_fill.odb))

# A metal-only change of a level: eco/LEVEL.patch on the base's final
# database, worked out from this tree's synthesized RTL, then only the
# touched nets routed again. The final stage then reads the patched routes.
# Release 1.3 has no patch (release 1.2's is kept in eco/release_1.2).
ECO_PATCH := $(wildcard eco/$(LEVEL).patch)
ifneq ($(ECO_PATCH),)
ECO_BASE ?= $(BUILD)/base/$(LEVEL)/12_final.odb
export ECO_BASE
$(eval $(call stage,eco,$(ECO_BASE),$(B)/11_eco.odb,$(ECO_PATCH) $(B)/1_synth.v))
$(eval $(call stage,eco_route,$(B)/11_eco.odb,$(B)/11_eco_route.odb))
FINAL_FROM := 11_eco_route
else
FINAL_FROM := 11_fill
endif
# The block's outputs still past their capacitance limit after the
# post-route rounds, with no larger size left, and tile outputs with a load
# past its slew limit are buffered on the filled database (flow/cap_eco.tcl)
ifeq ($(LEVEL)$(ECO_PATCH),grazer_prach)
$(eval $(call stage,cap_eco,$(B)/11_fill.odb,$(B)/11_cap_eco.odb,$(B)/postroute_final.slow.spef $(B)/postroute_final.fast.spef))
FINAL_FROM := 11_cap_eco
endif
export FINAL_FROM
$(eval $(call stage,final,$(B)/$(FINAL_FROM).odb,$(B)/12_final.odb,flow/stream.py flow/spef_corners.tcl flow/final_timing.tcl))

# Fill of the streamed GDS, after the final stage: the databases and the
# unfilled GDS stay as they are. The block takes the filled tile.
# The tile fills its metals within the obstructions of its LEF.
FILL_TILE := $(if $(filter $(TILE),$(LEVEL)),,$(BUILD)/$(TILE)/13_fill.gds)
FILL_LEF := $(if $(filter $(TILE),$(LEVEL)),$(B)/$(LEVEL).lef)
$(B)/stamps/gdsfill: $(B)/12_final.odb $(FILL_TILE) $(FILL_LEF) FORCE
	@flow/stamp.sh $@ $(B)/12_final.gds $(B)/12_final.def flow/gds_fill.py $(FILL_TILE) $(FILL_LEF)
$(B)/13_fill.gds: $(B)/stamps/gdsfill
	@mkdir -p $(B)/logs $(B)/reports
	klayout -b -r flow/gds_fill.py -rd level=$(LEVEL) -rd gds=$(B)/12_final.gds -rd def_file=$(B)/12_final.def \
	  -rd out=$@.tmp.gds -rd report=$(B)/reports/gds_fill.txt $(if $(FILL_TILE),-rd tile_gds=$(FILL_TILE)) \
	  $(if $(FILL_LEF),-rd lef=$(FILL_LEF)) 2>&1 | tee $(B)/logs/gds_fill.log > /dev/null
	mv $@.tmp.gds $@
gdsfill: $(B)/13_fill.gds
ifneq ($(LEVEL),$(TILE))
$(FILL_TILE): FORCE
	$(MAKE) LEVEL=$(TILE) THREADS=$(TILE_THREADS) gdsfill
endif

# Abstract views: the LEF, then Liberty written in one session per corner
VIEWS := $(B)/$(LEVEL).lef $(foreach corner,slow typ fast,$(B)/$(LEVEL)_$(corner).lib)
$(B)/stamps/abstract: $(B)/$(ABSTRACT_FROM).odb FORCE
	@flow/stamp.sh $@ $(B)/$(ABSTRACT_FROM).odb flow/abstract.tcl scripts/liberty_supply.py $(COMMON)
$(VIEWS) &: $(B)/stamps/abstract
	@mkdir -p $(B)/logs
	for corner in layout slow typ fast; do \
	  CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(B)/logs/abstract_$$corner.log > /dev/null; \
	done
abstract: $(VIEWS)

# Base of a metal-only change: both levels of a release, built by that
# commit's own Makefile in its own tree at the threads it was released with
# (make base BASE_COMMIT=... BASE_RECORD=runs/release_X.rst). The variables
# that this Makefile exports are taken out of the inner make's environment
# and its command-line settings are not passed on, so that only the settings
# given here reach the release's flow.
BASE_COMMIT ?=
BASE_RECORD ?=
BASE := $(abspath $(BUILD))/base
BASE_SRC := $(BASE)/src
BASE_ENV := env -u BUILD -u BUILD_DIR -u RTL_DIR -u RTL_FILES -u LEVEL -u THREADS -u ABSTRACT_FROM \
  -u TILE_THREADS -u TOP_THREADS -u FINAL_FROM -u ECO_BASE
BASE_SETTINGS = -C $(BASE_SRC) BUILD=$(BASE) TILE_THREADS=4 TOP_THREADS=8

base: MAKEOVERRIDES :=
base:
	@test -n "$(BASE_COMMIT)" || { echo "base: give BASE_COMMIT"; exit 1; }
	@commit=$$(git rev-parse --verify $(BASE_COMMIT)^{commit}); \
	if [ "$$(cat $(BASE_SRC)/.commit 2>/dev/null)" != "$$commit" ]; then \
	  echo "base: extracting $$commit into $(BASE_SRC)"; \
	  rm -rf $(BASE_SRC); mkdir -p $(BASE_SRC); \
	  git archive $$commit | tar -x -C $(BASE_SRC); \
	  echo $$commit > $(BASE_SRC)/.commit; \
	fi
	$(BASE_ENV) $(MAKE) $(BASE_SETTINGS) LEVEL=$(TILE) THREADS=4 final abstract
	$(BASE_ENV) $(MAKE) $(BASE_SETTINGS) LEVEL=grazer_prach THREADS=8 final

base-check:
	@test -n "$(BASE_RECORD)" || { echo "base-check: give BASE_RECORD"; exit 1; }
	python3 scripts/check_base.py --base $(BUILD)/base --record $(BASE_RECORD)

# Project checks
CHECK_DB ?= 5_place
check-floorplan:
	LEVEL=$(LEVEL) DB=$(B)/$(CHECK_DB).odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(B)/logs/check_floorplan.log | grep -E "^(pass|FAIL|check_floorplan)"

# Landing checks: the tile through global placement, both levels' constraints
# held to their limits early, and the tile's floorplan
CI_THREADS ?= 8
ci-flow:
	$(MAKE) LEVEL=$(TILE) THREADS=$(CI_THREADS) place
	$(MAKE) LEVEL=grazer_prach synth
	$(MAKE) LEVEL=$(TILE) check-floorplan CHECK_DB=5_place
	signoff run signoff/$(TILE).toml --early $(BUILD)/$(TILE)/5_place.odb
	signoff run signoff/grazer_prach.toml --early $(BUILD)/grazer_prach/1_synth.v

# Sign-off: the tile from its RTL, then the block on the tile's views, sign-off
# of both levels, the project's checks and the hand-off. Every step runs even when an earlier one fails, and all failures
# are named at the end: a sign-off run passes only if its last line, the
# verdict, begins with "SIGNOFF PASS " (the line goes on with the level and
# the counts).
SIGNOFF_LEVELS := $(TILE) grazer_prach
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
signoff_run = signoff run signoff/$(1).toml $(2) 2>&1 | tee $(BUILD)/$(1)/logs/signoff$(3).log; \
  tail -n 1 $(BUILD)/$(1)/logs/signoff$(3).log | grep -q "^SIGNOFF PASS "

signoff:
	@failed=""; \
	$(MAKE) LEVEL=$(TILE) THREADS=$(TILE_THREADS) final abstract || failed="$$failed $(TILE)-flow"; \
	$(MAKE) LEVEL=grazer_prach THREADS=$(TOP_THREADS) final gdsfill || failed="$$failed grazer_prach-flow"; \
	for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(BUILD)/$$level/logs; \
	  { $(call signoff_run,$$level,$(SIGNOFF_ARGS)); } || failed="$$failed $$level-signoff"; \
	done; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory handoff handoff-check || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; echo "pass signoff"

# The release bars at both levels, on the layouts as they stand, reported
# under $(BUILD)/signoff_release so that the sign-off runs' reports stay
signoff-release:
	@failed=""; for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(BUILD)/$$level/logs; \
	  { $(call signoff_run,$$level,--release --out $(BUILD)/signoff_release/$$level,_release); } || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-release:$$failed"; exit 1; fi; echo "pass signoff-release"

# Layout pictures of both levels from the filled GDS, routing layers only
# and without their fill, and one part of the block with its fill
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
pictures:
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/$(TILE)/13_fill.gds doc/images/$(TILE).png \
	  --width 800 --layers "Metal2 Metal3 Metal4"
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/grazer_prach/13_fill.gds doc/images/grazer_prach.png \
	  --width 1000 --layers "Metal2 Metal3 Metal4 Metal5"
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/grazer_prach/13_fill.gds doc/images/grazer_prach_small.png \
	  --width 480 --layers "Metal2 Metal3 Metal4 Metal5"
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/grazer_prach/13_fill.gds doc/images/grazer_prach_fill.png \
	  --width 800 --layers "Metal2 Metal3" --fill --box 790,740,930,880

# Hand-off of both levels to the chip, one folder a level under
# $(BUILD)/handoff, from the final databases. The tile's LEF and Liberty are
# the flow's abstract views; the block's are written here the same way.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_STA := sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SPEF := .spef .slow.spef .fast.spef
.PHONY: handoff handoff-check handoff-$(TILE) handoff-grazer_prach

handoff: handoff-$(TILE) handoff-grazer_prach

handoff-grazer_prach: handoff-$(TILE)

handoff-$(TILE) handoff-grazer_prach: handoff-%:
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	cp $$(python3 scripts/handoff_manifest.py gds $*) $(HANDOFF_DIR)/$*/$*.gds
	for suffix in $(HANDOFF_SPEF); do \
	  test -f $(BUILD)/$*/$*$$suffix || { echo "handoff: $(BUILD)/$*/$*$$suffix is missing"; exit 1; }; \
	  cp $(BUILD)/$*/$*$$suffix $(HANDOFF_DIR)/$*/; \
	done
	LEVEL=$* BUILD=$(BUILD) OUT=$(HANDOFF_DIR)/$* ABSTRACT=$(if $(filter $(TILE),$*),0,1) \
	  $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl > $(HANDOFF_DIR)/logs/$*/layout.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$*/layout.log; exit 1; }
	$(if $(filter $(TILE),$*),cp $(BUILD)/$*/$*.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$*/$*_$(corner).lib) $(HANDOFF_DIR)/$*/)
	$(if $(filter $(TILE),$*),,for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$* CORNER=$$corner BUILD=$(BUILD) OUT=$(HANDOFF_DIR)/$* \
	    $(HANDOFF_STA) scripts/handoff_liberty.tcl > $(HANDOFF_DIR)/logs/$*/liberty_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/logs/$*/liberty_$$corner.log; exit 1; }; \
	done)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$* MODE=$$mode CORNER=$$corner BUILD=$(BUILD) OUT=$(HANDOFF_DIR)/$* \
	    $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$*/sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/logs/$*/sdc_$${mode}_$$corner.log; exit 1; }; \
	  grep "^arrival" $(HANDOFF_DIR)/logs/$*/sdc_$${mode}_$$corner.log; \
	done; done
	python3 scripts/handoff_manifest.py write $* --build $(BUILD) --folder $(HANDOFF_DIR)/$*

# Load test of both folders as the chip reads them: GDS and LEF in KLayout,
# the rest in plain OpenSTA, each session's log under $(HANDOFF_DIR)/logs
handoff-check:
	for level in $(TILE) grazer_prach; do \
	  log=$(HANDOFF_DIR)/logs/$$level; mkdir -p $$log; \
	  python3 scripts/handoff_manifest.py verify $$level --folder $(HANDOFF_DIR)/$$level; \
	  $(HANDOFF_PYTHON) scripts/handoff_check_layout.py $(HANDOFF_DIR)/$$level $$level > $$log/check_layout.log 2>&1 \
	    || { cat $$log/check_layout.log; exit 1; }; \
	  grep -E "^(gds|lef|pass|FAIL)" $$log/check_layout.log; \
	  for step in liberty power; do \
	    LEVEL=$$level STEP=$$step HANDOFF=$(HANDOFF_DIR) $(HANDOFF_STA) scripts/handoff_check.tcl \
	      > $$log/check_$$step.log 2>&1 || { tail -20 $$log/check_$$step.log; exit 1; }; \
	    grep -E "^(liberty|note|pass|FAIL)" $$log/check_$$step.log; \
	  done; \
	  for corner in slow typ fast; do \
	    LEVEL=$$level STEP=arcs CORNER=$$corner HANDOFF=$(HANDOFF_DIR) $(HANDOFF_STA) scripts/handoff_check.tcl \
	      > $$log/check_arcs_$$corner.log 2>&1 || { grep -E "^(arcs|FAIL|Error)" $$log/check_arcs_$$corner.log; exit 1; }; \
	    grep -E "^(arcs|pass)" $$log/check_arcs_$$corner.log; \
	  done; \
	  for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    LEVEL=$$level STEP=timing MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF_DIR) $(HANDOFF_STA) \
	      scripts/handoff_check.tcl > $$log/check_$${mode}_$$corner.log 2>&1 \
	      || { grep -E "^(FAIL|Error)" $$log/check_$${mode}_$$corner.log; exit 1; }; \
	    grep -E "^(worst slack|tns|pass)" $$log/check_$${mode}_$$corner.log; \
	  done; done; \
	done

# Both levels by stage
tile-%:
	$(MAKE) LEVEL=$(TILE) THREADS=$(TILE_THREADS) $*
top-%:
	$(MAKE) LEVEL=grazer_prach THREADS=$(TOP_THREADS) $*

clean-level:
	rm -rf $(B)

FORCE:

# Landing checks
include tests/test.mk
include scripts/checks.mk
