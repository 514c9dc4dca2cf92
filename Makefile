# Physical flow of Grazer-PRACH
#   make tile-detail         the tile through detailed placement and repair
#   make top-final           the block, against the routed tile's views
#   make LEVEL=prach_tile cts THREADS=8

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan scan grid place detail cts groute droute antenna postroute fill final abstract \
        ci-flow signoff signoff-release check-floorplan clean-level pictures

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
$(eval $(call stage,detail,$(B)/5_place.odb,$(B)/6_detail.odb))
$(eval $(call stage,cts,$(B)/6_detail.odb,$(B)/7_cts.odb))
$(eval $(call stage,groute,$(B)/7_cts.odb,$(B)/8_groute.odb))
$(eval $(call stage,droute,$(B)/8_groute.odb,$(B)/9_droute.odb))
$(eval $(call stage,antenna,$(B)/9_droute.odb,$(B)/10_antenna.odb))
# The block repairs against extracted parasitics after routing, then fills
ifeq ($(LEVEL),$(TILE))
FILL_FROM := $(B)/10_antenna.odb
else
$(eval $(call stage,postroute,$(B)/10_antenna.odb,$(B)/10_postroute.odb,flow/extract.tcl flow/spef_corners.tcl flow/postroute_round.tcl))
FILL_FROM := $(B)/10_postroute.odb
endif
$(eval $(call stage,fill,$(FILL_FROM),$(B)/11_fill.odb))
$(eval $(call stage,final,$(B)/11_fill.odb,$(B)/12_final.odb,flow/stream.py flow/spef_corners.tcl))

# Abstract views: the LEF, then Liberty written in one session per corner
VIEWS := $(B)/$(LEVEL).lef $(foreach corner,slow typ fast,$(B)/$(LEVEL)_$(corner).lib)
$(B)/stamps/abstract: $(B)/$(ABSTRACT_FROM).odb FORCE
	@flow/stamp.sh $@ $(B)/$(ABSTRACT_FROM).odb flow/abstract.tcl $(COMMON)
$(VIEWS) &: $(B)/stamps/abstract
	@mkdir -p $(B)/logs
	for corner in layout slow typ fast; do \
	  CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(B)/logs/abstract_$$corner.log > /dev/null; \
	done
abstract: $(VIEWS)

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

# Sign-off of both levels, the tile first, then the project's checks. Every
# step runs even when an earlier one fails, and all failures are named at the
# end: a sign-off run passes only if its last line is SIGNOFF PASS.
SIGNOFF_LEVELS := $(TILE) grazer_prach
signoff_run = signoff run signoff/$(1).toml $(2) 2>&1 | tee $(BUILD)/$(1)/logs/signoff$(3).log; \
  tail -n 1 $(BUILD)/$(1)/logs/signoff$(3).log | grep -qx "SIGNOFF PASS"

signoff:
	@failed=""; \
	$(MAKE) LEVEL=$(TILE) THREADS=$(TILE_THREADS) final abstract || failed="$$failed $(TILE)-flow"; \
	$(MAKE) LEVEL=grazer_prach THREADS=$(TOP_THREADS) final || failed="$$failed grazer_prach-flow"; \
	for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(BUILD)/$$level/logs; \
	  { $(call signoff_run,$$level); } || failed="$$failed $$level-signoff"; \
	done; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; echo "pass signoff"

# The release bars at both levels, on the layouts as they stand
signoff-release:
	@failed=""; for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(BUILD)/$$level/logs; \
	  { $(call signoff_run,$$level,--release,_release); } || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-release:$$failed"; exit 1; fi; echo "pass signoff-release"

# Layout pictures of both levels, routing layers only
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
pictures:
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/$(TILE)/12_final.gds doc/images/$(TILE).png \
	  --width 800 --layers "Metal2 Metal3 Metal4"
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/grazer_prach/12_final.gds doc/images/grazer_prach.png \
	  --width 1000 --layers "Metal2 Metal3 Metal4 Metal5"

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
