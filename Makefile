# Egress credit scheduler

SHELL := /bin/bash
BUILD := build
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
THREADS ?= 4
TEST ?= test=workload

.PHONY: models sim lint

# Copy the kit's memory models, with plain writes in place of their OR into the old word
$(BUILD)/models/models.v: scripts/sim_models.sh
	scripts/sim_models.sh $(BUILD)/models

models: $(BUILD)/models/models.v

lint: models
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module ecs_top $(RTL) $(BUILD)/models/models.v

# Build the bench once, then run one test by its plusargs
$(BUILD)/sim/Vecs_tb: $(RTL) $(BENCH) $(BUILD)/models/models.v
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module ecs_tb \
	  -Mdir $(BUILD)/sim $(RTL) $(BENCH) $(BUILD)/models/models.v

sim: $(BUILD)/sim/Vecs_tb
	$(BUILD)/sim/Vecs_tb $(foreach arg,$(TEST),+$(arg)) +period_ns=1.176

# Flow from the seven-layer platform to placement
FLOW_THREADS ?= 8
ECS := $(BUILD)/ecs
STAMPS := $(ECS)/stamps
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NUM_CORES=$(FLOW_THREADS) RESULTS_DIR=$(CURDIR)/$(ECS)/results LOG_DIR=$(CURDIR)/$(ECS)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECS)/reports OBJECTS_DIR=$(CURDIR)/$(ECS)/objects \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
STAGE = @set -o pipefail; mkdir -p $(ECS)/logs; echo "flow: $(1) from $(2)"; start=$$(date +%s); \
  FLOW_VARS=$(ECS)/objects/vars.tcl STAGE_IN=$(2) STAGE_OUT=$(3) ECS_BUILD=$(ECS) \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/$(1).tcl > $(ECS)/logs/$(1).log 2>&1 \
  || { tail -20 $(ECS)/logs/$(1).log; echo "flow: $(1) failed, see $(ECS)/logs/$(1).log"; exit 1; }; \
  grep -h "^$(1):\|^feed_points:\|^ci_checks:" $(ECS)/logs/$(1).log || true; \
  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"

.PHONY: platform synth floorplan place ci-flow ir check-floorplan FORCE

# Write a stamp whose date moves only when the content of its inputs changes
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

# Derive the M1-M7 platform from the kit
$(eval $(call stamp,platform,scripts/make_platform.tcl))
$(BUILD)/platform/asap7/config.mk: $(STAMPS)/platform
	@tclsh scripts/make_platform.tcl $(BUILD)/platform/asap7
	@touch $@

platform: $(BUILD)/platform/asap7/config.mk

# Synthesise with ORFS, rerun only when the RTL or the design and synthesis settings change, comments aside
$(STAMPS)/synth_settings.mk: flow/config.mk
	@mkdir -p $(@D)
	@sed -e '/^# Floorplan/,$$d' -e '/^#/d' $< > $@
$(eval $(call stamp,synth,$(RTL) design.json $(STAMPS)/synth_settings.mk $(BUILD)/platform/asap7/config.mk))
$(ECS)/results/1_synth.v: $(STAMPS)/synth
	@echo "flow: synthesis, log in $(ECS)/logs"
	@start=$$(date +%s); $(ORFS) clean_synth >/dev/null; \
	  $(ORFS) synth > $(ECS)/synth.log 2>&1 || { tail -30 $(ECS)/synth.log; exit 1; }; \
	  $(ORFS) vars >/dev/null; \
	  echo "flow: synthesis done in $$(( $$(date +%s) - start )) s"
	@cp $(ECS)/results/1_2_yosys.v $@
	@grep "cells$$\|Chip area" $(ECS)/reports/synth_stat.txt

synth: $(ECS)/results/1_synth.v

# Export every flow setting to the stage scripts
$(ECS)/objects/vars.tcl: flow/config.mk $(ECS)/results/1_synth.v
	@$(ORFS) vars >/dev/null
	@touch $@
FLOW_COMMON := flow/load.tcl flow/ecs_func.sdc flow/ecs_drivers.sdc flow/ecs_flow.sdc $(ECS)/objects/vars.tcl

# Floorplan, pins, power grid, taps and scan swap
$(eval $(call stamp,floorplan,$(ECS)/results/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)))
$(ECS)/floorplan.odb: $(STAMPS)/floorplan
	$(call STAGE,floorplan,$(ECS)/results/1_synth.odb,$@)

$(eval $(call stamp,pins,$(ECS)/floorplan.odb flow/pins.tcl $(FLOW_COMMON)))
$(ECS)/pins.odb: $(STAMPS)/pins
	$(call STAGE,pins,$(ECS)/floorplan.odb,$@)

$(eval $(call stamp,grid,$(ECS)/pins.odb flow/grid.tcl flow/feed_points.tcl $(FLOW_COMMON)))
$(ECS)/grid.odb: $(STAMPS)/grid
	$(call STAGE,grid,$(ECS)/pins.odb,$@)

$(eval $(call stamp,taps,$(ECS)/grid.odb flow/taps.tcl $(FLOW_COMMON)))
$(ECS)/taps.odb: $(STAMPS)/taps
	$(call STAGE,taps,$(ECS)/grid.odb,$@)

$(eval $(call stamp,scan_swap,$(ECS)/taps.odb flow/scan_swap.tcl $(FLOW_COMMON)))
$(ECS)/scan_swap.odb: $(STAMPS)/scan_swap
	$(call STAGE,scan_swap,$(ECS)/taps.odb,$@)

floorplan: $(ECS)/scan_swap.odb

# Global placement, scan stitching and detailed placement
$(eval $(call stamp,global_place,$(ECS)/scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)))
$(ECS)/global_place.odb: $(STAMPS)/global_place
	$(call STAGE,global_place,$(ECS)/scan_swap.odb,$@)

$(eval $(call stamp,scan_stitch,$(ECS)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)))
$(ECS)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call STAGE,scan_stitch,$(ECS)/global_place.odb,$@)

$(eval $(call stamp,detail_place,$(ECS)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)))
$(ECS)/detail_place.odb: $(STAMPS)/detail_place
	$(call STAGE,detail_place,$(ECS)/scan_stitch.odb,$@)

place: $(ECS)/detail_place.odb

# Hold the placed design to the floorplan and scan targets
CHECK_DB ?= $(ECS)/scan_stitch.odb
CHECK_SETTINGS ?= flow/config.mk
check-floorplan: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# Gate the placed design in CI
ci-flow: $(ECS)/scan_stitch.odb
	$(call STAGE,ci_checks,$(ECS)/scan_stitch.odb,)
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(ECS)/scan_stitch.odb CHECK_SETTINGS=flow/config.mk

# Estimate the static drop on the placed design
ir: $(ECS)/detail_place.odb
	$(call STAGE,ir,$(ECS)/detail_place.odb,)

# Back end, from the placed database to the hand-off views
include flow/backend.mk

# Changes made as ECOs on the routed design, each with a make file of its own, which may add
# parts to CI, configurations to sign off, and their builds and own checks
CI_ECO_PARTS :=
RELEASE_CONFIGS := ecs
RELEASE_DEPS :=
RELEASE_CHECKS :=
-include $(sort $(wildcard eco/*.mk))

$(ECS)/3_place.odb: $(ECS)/detail_place.odb
	@cp $< $@

# Own checks that sign-off does not make
CHECKS_DB ?= $(ECS)/6_final.odb
.PHONY: own-checks signoff

# Own unit tests, one target each so that make -j runs them side by side. The longest come first.
# Each is given the models, so that no test starts a make of its own in this build folder.
MODELS_FILE := $(CURDIR)/$(BUILD)/models/models.v
UNIT_TESTS := unit-sync-jitter unit-throughput unit-slot-map unit-activation unit-ports unit-tags unit-reset-x
.PHONY: unit-tests $(UNIT_TESTS)
unit-tests: $(UNIT_TESTS)

unit-sync-jitter: models
	MODELS=$(MODELS_FILE) THREADS=$(THREADS) tests/sync_jitter/run.sh

unit-throughput: $(BUILD)/sim/Vecs_tb
	BENCH=$(BUILD)/sim/Vecs_tb tests/throughput/run.sh

unit-slot-map: models
	MODELS=$(MODELS_FILE) THREADS=$(THREADS) tests/unit/run_slot_map.sh

unit-activation: models
	MODELS=$(MODELS_FILE) THREADS=$(THREADS) tests/activation/run.sh

unit-ports: models
	MODELS=$(MODELS_FILE) THREADS=$(THREADS) tests/ports/run.sh

unit-tags: models
	MODELS=$(MODELS_FILE) tests/tags/run.sh

unit-reset-x: models
	MODELS=$(MODELS_FILE) tests/reset_x/run.sh

own-checks: unit-tests $(ECS)/6_final.gds
	@$(MAKE) --no-print-directory stages-check
	tests/scan/run.sh $(CHECKS_DB) $(ECS)/scan_chains.txt
	python3 scripts/check_vt_share.py $(ECS)/6_final.v
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CHECKS_DB)

# Landing checks: sign-off's function group, the own unit tests, the flow through global placement
# with its gates and the floorplan check, then the early sign-off of the placed database and the
# placed stages held to the fingerprints of the build that made the committed views
# The three parts run side by side on 4 + 3 + 8 threads, which the CI machine's 15 cores hold. The
# unit tests take one thread each, three at a time. The flow keeps the 8 threads of make place, so
# that CI gates the same placement as the back end.
CI_FUNCTION_THREADS ?= 4
CI_UNIT_JOBS ?= 3
CI_FLOW_THREADS ?= 8
CI_LOGS := $(BUILD)/ci/logs
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: ci ci-function ci-units ci-early ci-repeat

# Run a part into its log, then show the whole log and the verdict
define ci_part
@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/$(1).result; echo "ci: $(1) started, log in $(CI_LOGS)/$(1).log"
@start=$$(date +%s); $(2) > $(CI_LOGS)/$(1).log 2>&1; echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$(1).result
@cat $(CI_LOGS)/$(1).log; read status seconds < $(CI_LOGS)/$(1).result; \
  if [ "$$status" = 0 ]; then echo "ci: $(1) passed in $$seconds s"; else echo "ci: $(1) FAILED in $$seconds s"; exit 1; fi
endef

# Keep going after a failed part, so that every part reports, and sync the output by line so that
# the flow's progress shows while the other parts run
ci:
	@start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j 3 --output-sync=line --keep-going ci-function ci-units ci-early ci-repeat $(CI_ECO_PARTS) \
	    FLOW_THREADS=$(CI_FLOW_THREADS); then \
	    echo "ci: PASS in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "ci: FAIL in $$(( $$(date +%s) - start )) s"; exit 1; \
	  fi

ci-function:
	$(call ci_part,function,signoff run signoff/ecs.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_THREADS) --out $(BUILD)/ci/function)

# Name make through a variable of its own, since make does not sync the output of a recipe line
# that names $(MAKE)
CI_UNITS = $(MAKE) --no-print-directory -j $(CI_UNIT_JOBS) --output-sync=target --keep-going unit-tests THREADS=1
ci-units: models
	$(call ci_part,units,$(CI_UNITS))

ci-early: ci-flow
	$(call ci_part,early,signoff run signoff/ecs.toml --early $(ECS)/scan_stitch.odb -j $(FLOW_THREADS) --out $(BUILD)/ci/early)

# The stages that CI builds, held to the committed build's fingerprints
CI_REPEAT_STAGES := synthesis floorplan global_place scan_stitch
CI_REPEAT = $(MAKE) --no-print-directory stages-check STAGES="$(CI_REPEAT_STAGES)"
ci-repeat: ci-flow
	$(call ci_part,repeat,$(CI_REPEAT))

# Whole rebuild to GDS and the views, then sign-off and the own checks
# The own checks run whatever the verdict; SIGNOFF_ARGS=--record writes runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: $(ECS)/6_final.gds views $(RELEASE_DEPS)
	@status=0; \
	  for config in $(RELEASE_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$config || status=1; \
	  done; \
	  $(MAKE) --no-print-directory own-checks $(RELEASE_CHECKS) || status=1; \
	  exit $$status

# Release: the whole rebuild, each configuration's sign-off with --release, and the own checks
# signoff takes --release and --record only in separate runs, and a release compares its figures
# with the committed record, so the record is written by make record in a run of its own.
.PHONY: release record
release: $(ECS)/6_final.gds views $(RELEASE_DEPS)
	@status=0; \
	  for config in $(RELEASE_CONFIGS); do \
	    signoff run signoff/$$config.toml --release -j $(THREADS) --out $(BUILD)/signoff/$$config || status=1; \
	  done; \
	  $(MAKE) --no-print-directory own-checks $(RELEASE_CHECKS) || status=1; \
	  exit $$status

record: $(ECS)/6_final.gds views
	signoff run signoff/ecs.toml --record -j $(THREADS) --out $(BUILD)/signoff/record


# Layout picture of a database for the README
PICTURE_DB ?= $(ECS)/detail_place.odb
.PHONY: picture
picture:
	LAYOUT_DB=$(PICTURE_DB) LAYOUT_PNG=$(CURDIR)/$(BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash scripts/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1
	convert $(BUILD)/layout_full.png -resize 420x -colors 64 -strip doc/layout.png
	@echo "picture: wrote doc/layout.png from $(PICTURE_DB)"
