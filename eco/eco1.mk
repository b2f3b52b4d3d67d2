# Release 1.1: weighted shares within a full port

# Copy the 1.0 RTL, testbench, model and tests, apply the ECO's patches, and write the cases from
# the patched model
ECO1 := $(BUILD)/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
$(ECO1)/design.json: design.json eco/eco1/design.py $(ECO1_PATCHES) $(RTL) $(BENCH) model/ecs_model.py \
  $(wildcard tests/cases/*)
	@rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model $(ECO1)/tests
	@mkdir -p $(ECO1)
	@cp -r rtl tb model tests $(ECO1)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1) < $$patch || exit 1; \
	done
	@python3 $(ECO1)/model/ecs_model.py --write > $(ECO1)/model.log
	@python3 eco/eco1/design.py design.json $(ECO1) > $@.new
	@mv $@.new $@
	@echo "eco1: patched sources in $(ECO1)"

.PHONY: eco1-src
eco1-src: $(ECO1)/design.json

# Sign-off's function checks of the patched copy, beside 1.0's in CI
CI_ECO_PARTS += ci-eco1
.PHONY: ci-eco1
ci-eco1: $(ECO1)/design.json
	$(call ci_part,eco1,signoff run signoff/ecs_eco1.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_THREADS) --out $(BUILD)/ci/eco1)

# The patched copy's bench and its sustained-throughput runs (blocked ports, the bank order, the
# worked example of the integration notes and flows below one slot), from the copy's run list
ECO1_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1)/design.json'))['files']))")
$(ECO1)/sim/Vecs_tb: $(ECO1)/design.json $(BUILD)/models/models.v
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module ecs_tb \
	  -Mdir $(ECO1)/sim $(ECO1_RTL) $(ECO1)/tb/ecs_tb.sv $(BUILD)/models/models.v > $(ECO1)/sim.log 2>&1 \
	  || { tail -20 $(ECO1)/sim.log; exit 1; }

.PHONY: eco1-throughput ci-eco1-units
eco1-throughput: $(ECO1)/sim/Vecs_tb
	BENCH=$(CURDIR)/$(ECO1)/sim/Vecs_tb ARGS="+cases=$(CURDIR)/$(ECO1)/tests/cases/" \
	  $(ECO1)/tests/throughput/run.sh $(CURDIR)/$(ECO1)/checks/throughput

CI_ECO_PARTS += ci-eco1-units
ci-eco1-units: $(ECO1)/design.json models
	$(call ci_part,eco1-units,$(MAKE) --no-print-directory eco1-throughput THREADS=$(CI_FUNCTION_THREADS))

# Layout ECO on the routed 1.0 database (the 1.0 build's 5_3_eco.odb, before fill)
ECO1_LAYOUT := $(ECO1)/layout
ECO1_STAMPS := $(ECO1_LAYOUT)/stamps
ECO1_START := $(ECS)/5_3_eco.odb
ECO1_PATCH := eco/eco1/layout

# Stage settings as in 1.0
$(ECO1_LAYOUT)/objects/vars.tcl: $(ECS)/objects/vars.tcl
	@mkdir -p $(@D)
	@cp $(ECS)/objects/vars.tcl $(ECS)/objects/vars.sh $(@D)/

# Synthesise the patch with 1.0's cells and settings, and write its edit records
$(eval $(call stamp,eco1_patch,$(ECO1_PATCH)/ecs_eco1_patch.sv $(ECO1_PATCH)/synth_patch.tcl $(ECO1_PATCH)/patch_netlist.py $(ECS)/objects/vars.tcl))
$(ECO1_LAYOUT)/patch_edits.tcl: $(STAMPS)/eco1_patch
	@mkdir -p $(@D)
	@echo "eco1: synthesising the layout patch"
	@FLOW_VARS=$(ECS)/objects/vars.tcl PATCH_RTL=$(ECO1_PATCH)/ecs_eco1_patch.sv PATCH_STAT=$(ECO1_LAYOUT)/patch_stat.txt \
	  PATCH_NETLIST=$(ECO1_LAYOUT)/patch.v PATCH_JSON=$(ECO1_LAYOUT)/patch.json \
	  yosys -c $(ECO1_PATCH)/synth_patch.tcl > $(ECO1_LAYOUT)/patch_synth.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/patch_synth.log; exit 1; }
	@python3 $(ECO1_PATCH)/patch_netlist.py $(ECO1_LAYOUT)/patch.json $@.new
	@mv $@.new $@

# Extract the 1.0 routed database for the round's timing
$(eval $(call stamp,eco1_extract,$(ECO1_START) flow/extract.tcl $(BACKEND_COMMON)))
$(ECO1_LAYOUT)/start.spef: private ECS := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/start.spef: $(STAMPS)/eco1_extract $(ECO1_LAYOUT)/objects/vars.tcl
	$(call BACKEND,extract,$(ECO1_START),$@,extract)

# Apply and repair the patch inside the ECO round (eco/eco1/layout/apply_patch.tcl), which then
# legalises and routes as in 1.0; the round's own repairs find the design held
ECO1_SETTINGS := $(ECO_SETTINGS) ECO_PATCH_TCL=$(CURDIR)/$(ECO1_PATCH)/apply_patch.tcl \
  ECO1_EDITS=$(ECO1_LAYOUT)/patch_edits.tcl ECO1_SCAN_CHAINS=$(ECS)/scan_chains.txt \
  ECO1_SCAN_OUT=$(ECO1_LAYOUT)/scan_chains.txt ECO_EDIT_TCL=$(CURDIR)/$(ECO1_PATCH)/release_hold.tcl
$(eval $(call stamp,eco1_round,$(ECO1_START) $(ECO1_LAYOUT)/start.spef $(ECO1_LAYOUT)/patch_edits.tcl \
  $(ECO1_PATCH)/apply_patch.tcl $(ECO1_PATCH)/release_hold.tcl eco/eco1.mk $(ECS)/scan_chains.txt flow/eco.tcl flow/eco_route.tcl flow/eco_passes.sh \
  $(BACKEND_COMMON) $(STAMPS)/eco_settings.txt))
$(ECO1_LAYOUT)/5_3_eco.odb: private ECS := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/5_3_eco.odb: $(STAMPS)/eco1_round $(ECO1_LAYOUT)/objects/vars.tcl
	$(call BACKEND,eco,$(ECO1_START),$(ECO1_LAYOUT)/5_2_eco.odb,eco,ECO_SPEF=$(ECO1_LAYOUT)/start.spef $(ECO1_SETTINGS))
	@FLOW_VARS=$(ECO1_LAYOUT)/objects/vars.tcl ECS_BUILD=$(ECO1_LAYOUT) BACKEND_THREADS=$(BACKEND_THREADS) $(ECO_SETTINGS) \
	  flow/eco_passes.sh $(ECO1_LAYOUT)/5_2_eco.odb $@ $$(( $(ECO_MARKER_ROUNDS) + 1 )) $(ECO1_LAYOUT)/logs

# Repair the routed patch on its own extraction, in a second round on the incremental path
$(eval $(call stamp,eco1_extract_patch,$(ECO1_LAYOUT)/5_3_eco.odb flow/extract.tcl $(BACKEND_COMMON)))
$(ECO1_LAYOUT)/5_3_eco.spef: private ECS := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/5_3_eco.spef: $(STAMPS)/eco1_extract_patch
	$(call BACKEND,extract,$(ECO1_LAYOUT)/5_3_eco.odb,$@,extract_patch)

$(eval $(call stamp,eco1_repair,$(ECO1_LAYOUT)/5_3_eco.odb $(ECO1_LAYOUT)/5_3_eco.spef flow/eco.tcl flow/eco_route.tcl \
  flow/eco_passes.sh $(BACKEND_COMMON) $(STAMPS)/eco_settings.txt))
$(ECO1_LAYOUT)/5_5_repair.odb: private ECS := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/5_5_repair.odb: $(STAMPS)/eco1_repair
	@mkdir -p $(ECO1_LAYOUT)/logs/repair
	$(call BACKEND,eco,$(ECO1_LAYOUT)/5_3_eco.odb,$(ECO1_LAYOUT)/5_4_repair.odb,repair,ECO_SPEF=$(ECO1_LAYOUT)/5_3_eco.spef $(ECO_SETTINGS))
	@FLOW_VARS=$(ECO1_LAYOUT)/objects/vars.tcl ECS_BUILD=$(ECO1_LAYOUT) BACKEND_THREADS=$(BACKEND_THREADS) $(ECO_SETTINGS) \
	  flow/eco_passes.sh $(ECO1_LAYOUT)/5_4_repair.odb $@ $$(( $(ECO_MARKER_ROUNDS) + 1 )) $(ECO1_LAYOUT)/logs/repair

# Fill, GDS and the final netlist
$(eval $(call stamp,eco1_finish,$(ECO1_LAYOUT)/5_5_repair.odb flow/finish.tcl $(BACKEND_COMMON)))
$(ECO1_LAYOUT)/6_final.odb $(ECO1_LAYOUT)/6_final.def $(ECO1_LAYOUT)/6_final.v &: private ECS := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/6_final.odb $(ECO1_LAYOUT)/6_final.def $(ECO1_LAYOUT)/6_final.v &: $(STAMPS)/eco1_finish
	$(call BACKEND,finish,$(ECO1_LAYOUT)/5_5_repair.odb,$(ECO1_LAYOUT)/6_final.odb,finish)

$(eval $(call stamp,eco1_gds,$(ECO1_LAYOUT)/6_final.def flow/check_layers.py))
$(ECO1_LAYOUT)/6_final.gds: private ECS := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/6_final.gds: $(STAMPS)/eco1_gds
	$(call stream,6_final)

# Resynthesise the patched RTL with 1.0's synthesis settings, for the equivalence check
$(eval $(call stamp,eco1_synth,$(ECO1)/design.json $(STAMPS)/synth_settings.mk $(BUILD)/platform/asap7/config.mk))
$(ECO1_LAYOUT)/synth.v: $(STAMPS)/eco1_synth
	@mkdir -p $(ECO1_LAYOUT)/synth
	@echo "eco1: synthesising the patched RTL, log in $(ECO1_LAYOUT)/synth"
	@$(ORFS) RESULTS_DIR=$(CURDIR)/$(ECO1_LAYOUT)/synth LOG_DIR=$(CURDIR)/$(ECO1_LAYOUT)/synth \
	  REPORTS_DIR=$(CURDIR)/$(ECO1_LAYOUT)/synth OBJECTS_DIR=$(CURDIR)/$(ECO1_LAYOUT)/synth \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL))" clean_synth synth > $(ECO1_LAYOUT)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO1_LAYOUT)/synth/synth.log; exit 1; }
	@cp $(ECO1_LAYOUT)/synth/1_2_yosys.v $@

.PHONY: eco1-layout
eco1-layout: $(ECO1_LAYOUT)/6_final.gds $(ECO1_LAYOUT)/synth.v

# Views of release 1.1 in a folder of their own. The abstract is labelled with 1.0's design commit,
# since the ECO keeps pins and outline and the abstract must stay byte-identical to 1.0's.
ECO1_INPUTS := $(DESIGN_INPUTS) eco/eco1 eco/eco1.mk
ECO1_COMMIT := $(shell git log -1 --format=%H -- $(ECO1_INPUTS) | cut -c1-12)$(if $(shell git status --porcelain -- $(ECO1_INPUTS)),-modified)
$(eval $(call settings,eco1_views_commit,$(ECO1_COMMIT) $(DESIGN_COMMIT)))
ECO1_VIEWS := $(ECO1_LAYOUT)/views
ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/$(DESIGN_TOP),.lef .v .sdc _shift.sdc _SS.lib _FF.lib .spef)
$(eval $(call stamp,eco1_views,$(ECO1_LAYOUT)/6_final.odb flow/views.tcl flow/extract.tcl flow/check_layers.py \
  flow/corners.tcl $(ECS)/objects/vars.tcl flow/ecs_func.sdc flow/ecs_shift.sdc $(STAMPS)/eco1_views_commit.txt))
$(ECO1_VIEW_FILES) &: private ECS := $(ECO1_LAYOUT)
$(ECO1_VIEW_FILES) &: private VIEWS_DIR := $(ECO1_VIEWS)
$(ECO1_VIEW_FILES) &: $(STAMPS)/eco1_views
	@test -n "$(ECO1_COMMIT)" || { echo "eco1: no commit of the design inputs found"; exit 1; }
	@mkdir -p $(ECO1_VIEWS)
	$(call BACKEND,extract,$(ECO1_LAYOUT)/6_final.odb,$(ECO1_VIEWS)/$(DESIGN_TOP).spef,views_extract)
	$(call BACKEND,views,$(ECO1_LAYOUT)/6_final.odb,,views_abstract,VIEW=abstract VIEWS_SDC=$(VIEWS_SDC) DESIGN_COMMIT=$(DESIGN_COMMIT))
	$(call BACKEND,views,$(ECO1_LAYOUT)/6_final.odb,,views_shift,VIEW=shift VIEWS_SDC=$(SHIFT_SDC) DESIGN_COMMIT=$(ECO1_COMMIT))
	$(call BACKEND,views,$(ECO1_LAYOUT)/6_final.odb,,views_SS,VIEW=SS VIEWS_SDC=$(VIEWS_SDC) DESIGN_COMMIT=$(ECO1_COMMIT))
	$(call BACKEND,views,$(ECO1_LAYOUT)/6_final.odb,,views_FF,VIEW=FF VIEWS_SDC=$(VIEWS_SDC) DESIGN_COMMIT=$(ECO1_COMMIT))
	@$(PYTHON_EXE) flow/check_layers.py $(ECO1_VIEWS)/$(DESIGN_TOP).lef

.PHONY: eco1-views eco1-handoff
eco1-views: $(ECO1_LAYOUT)/6_final.gds $(ECO1_VIEW_FILES)

# Copy 1.1's timing models and constraints into views/eco1; the abstract is 1.0's views/ecs_top.lef
ECO1_HANDOFF_FILES := $(addprefix $(DESIGN_TOP),_SS.lib _FF.lib .sdc _shift.sdc)
eco1-handoff: handoff-commit $(ECO1_VIEW_FILES)
	@cmp $(ECO1_VIEWS)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  || { echo "eco1-handoff: the abstract differs from $(HANDOFF_DIR)/$(DESIGN_TOP).lef"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/eco1
	@for file in $(ECO1_HANDOFF_FILES); do \
	  cp $(ECO1_VIEWS)/$$file $(HANDOFF_DIR)/eco1/$$file && echo "eco1-handoff: $(HANDOFF_DIR)/eco1/$$file"; done

# Own checks of the patched layout: scan shift through the chains with the new registers, the
# SLVT share and the floorplan targets
.PHONY: eco1-own-checks
eco1-own-checks: $(ECO1_LAYOUT)/6_final.gds
	tests/scan/run.sh $(ECO1_LAYOUT)/6_final.odb $(ECO1_LAYOUT)/scan_chains.txt
	python3 scripts/check_vt_share.py $(ECO1_LAYOUT)/6_final.v
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(ECO1_LAYOUT)/6_final.odb

# Release 1.1 rebuilds 1.0 and the ECO, and signs off both configurations
RELEASE_CONFIGS += ecs_eco1
RELEASE_DEPS += eco1-views $(ECO1_LAYOUT)/synth.v $(ECO1)/design.json
RELEASE_CHECKS += eco1-own-checks

# Layout picture of the patched design with the cells of both ECO rounds marked
.PHONY: eco1-picture
eco1-picture: $(ECO1_LAYOUT)/6_final.odb
	@cat $(ECO1_LAYOUT)/5_2_eco.cells $(ECO1_LAYOUT)/5_4_repair.cells > $(ECO1_LAYOUT)/picture_cells.txt
	LAYOUT_DB=$(ECO1_LAYOUT)/6_final.odb LAYOUT_MARK=$(ECO1_LAYOUT)/picture_cells.txt \
	  LAYOUT_PNG=$(CURDIR)/$(ECO1_LAYOUT)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash $(ECO1_PATCH)/picture.tcl > $(ECO1_LAYOUT)/picture.log 2>&1
	@grep "^picture:" $(ECO1_LAYOUT)/picture.log
	convert $(ECO1_LAYOUT)/layout_full.png -resize 420x -colors 64 -strip doc/eco1_layout.png
	@echo "eco1-picture: wrote doc/eco1_layout.png from $(ECO1_LAYOUT)/6_final.odb"

# Timing of the patched endpoints and the worst paths, one corner a session, on the final database
# and its extraction
.PHONY: eco1-report
eco1-report: $(ECO1_VIEW_FILES)
	@mkdir -p $(ECO1_LAYOUT)/reports
	@for corner in slow fast; do \
	  FLOW_VARS=$(ECS)/objects/vars.tcl BACKEND_THREADS=$(BACKEND_THREADS) PATCH_CORNER=$$corner \
	    LAYOUT_DB=$(ECO1_LAYOUT)/6_final.odb LAYOUT_SPEF=$(ECO1_VIEWS)/$(DESIGN_TOP).spef ECO1_EDITS=$(ECO1_LAYOUT)/patch_edits.tcl \
	    openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit $(ECO1_PATCH)/report_patch.tcl \
	    > $(ECO1_LAYOUT)/reports/patch_timing_$$corner.txt 2>&1 \
	    || { tail -5 $(ECO1_LAYOUT)/reports/patch_timing_$$corner.txt; exit 1; }; \
	  grep "^report_patch:" $(ECO1_LAYOUT)/reports/patch_timing_$$corner.txt; done
