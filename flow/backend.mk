# Back end from placement to the hand-off views

BACKEND_THREADS ?= 8
# Route the design through to sign-off even while setup misses. Repair on global-route parasitics
# is bounded in passes, since its first unbounded setup pass did not end in 16 minutes.
ROUTE_SLACK_LIMIT ?= 400
ROUTE_REPAIR ?= 1
ROUTE_REPAIR_PASSES ?= 5
# Hold margin of the repairs at the clock tree and at global route: the largest amount by which the
# global-route estimate exceeded sign-off's slack on an endpoint within 30 ps of zero (20.8 ps at SS,
# 15.5 ps at FF on the routed design of 925e97b)
HOLD_MARGIN ?= 20
SETUP_REPAIR_TNS ?= 10
# Repair what global-route repair left, on the routed design's own extraction
ECO_ROUND ?= 1
ECO_HOLD_MARGIN ?= 5
# Setup margin (ps) and slew margin (%) of a round's repairs. On the routed design of the release
# 1.0.2 layout, a round with a setup margin of 16 ps repaired 67 endpoints (27 cells resized, 26 of
# them to a faster threshold voltage) and, routed again, read +16.9 ps at SS on its own extraction.
# On dddcb6a's inputs, pins that a round had left under 245 ps read up to 266.5 ps at sign-off,
# 6.6% over the limit of 250 ps, after the round's routing.
ECO_SETUP_MARGIN ?= 16
ECO_SLEW_MARGIN ?= 10
# Rounds of repair and routing at most, and the slack (ps) with which the routed design's own
# extraction ends them. Read as sign-off reads it, that extraction gave sign-off's setup slack at SS
# on the release 1.0.2 database (+0.2 ps both) and hold 0.5 to 0.7 ps above sign-off's.
ECO_ROUNDS ?= 3
ECO_ACCEPT_SETUP ?= 2
ECO_ACCEPT_HOLD ?= 2
# Free sites on each side of a new cell, so that no old neighbour loses pin access, and the routing
# passes after the first, each in a session of its own, before the round fails
ECO_PADDING ?= 2
ECO_MARKER_ROUNDS ?= 3
# Edits of a functional change or of a test case, sourced after the repairs, and the iterations
# of the round's first routing pass, which a test of the marker rounds cuts short (empty: the
# router's own)
ECO_EDIT_TCL ?=
ECO_ROUTE_ITERATIONS ?=
VIEWS_SDC ?= $(CURDIR)/flow/ecs_func.sdc
SHIFT_SDC ?= $(CURDIR)/flow/ecs_shift.sdc
ECS ?= $(BUILD)/ecs
PLACED_DB ?= $(ECS)/3_place.odb
VIEWS_DIR := $(ECS)/views
DESIGN_TOP ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")
DESIGN_TOP := $(DESIGN_TOP)
BACKEND_COMMON := flow/corners.tcl $(ECS)/objects/vars.tcl flow/ecs_func.sdc flow/ecs_drivers.sdc flow/ecs_flow.sdc

# Keep the command-line settings in files that change only with their values, so that a new
# value reruns the stages that read it: repair margins from the clock tree on, routing settings
# from global routing on
REPAIR_SETTINGS := HOLD_MARGIN=$(HOLD_MARGIN) SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS)
ECO_SETTINGS := ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_PADDING=$(ECO_PADDING) ECO_MARKER_ROUNDS=$(ECO_MARKER_ROUNDS) \
  ECO_EDIT_TCL=$(ECO_EDIT_TCL) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUNDS=$(ECO_ROUNDS) \
  ECO_ACCEPT_SETUP=$(ECO_ACCEPT_SETUP) ECO_ACCEPT_HOLD=$(ECO_ACCEPT_HOLD)
ROUTE_SETTINGS := ROUTE_REPAIR=$(ROUTE_REPAIR) ROUTE_REPAIR_PASSES=$(ROUTE_REPAIR_PASSES) \
  ROUTE_SLACK_LIMIT=$(ROUTE_SLACK_LIMIT)
define settings
$(STAMPS)/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@echo "$(2)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "backend: $(1) $(2)"; fi
endef
$(eval $(call settings,repair_settings,$(REPAIR_SETTINGS)))
$(eval $(call settings,route_settings,$(ROUTE_SETTINGS)))
$(eval $(call settings,eco_settings,$(ECO_SETTINGS)))

# Run one back-end session: script, input, output, log name, extra environment and a command that wraps it
BACKEND = @set -o pipefail; mkdir -p $(ECS)/logs; echo "backend: $(4) from $(2)"; start=$$(date +%s); \
  $(5) FLOW_VARS=$(ECS)/objects/vars.tcl STAGE_IN=$(2) STAGE_OUT=$(3) ECS_BUILD=$(ECS) \
  BACKEND_THREADS=$(BACKEND_THREADS) VIEWS_DIR=$(VIEWS_DIR) HOLD_MARGIN=$(HOLD_MARGIN) SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS) \
  $(6) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit flow/$(1).tcl > $(ECS)/logs/$(4).log 2>&1 \
  || { tail -20 $(ECS)/logs/$(4).log; echo "backend: $(4) failed, see $(ECS)/logs/$(4).log"; exit 1; }; \
  grep -h "^$(1):" $(ECS)/logs/$(4).log || true; \
  echo "backend: $(4) done in $$(( $$(date +%s) - start )) s"

# Stream a DEF to GDS with the platform's layer map, then look for layers above M7
define stream
@echo "backend: GDS of $(1)"
@. $(ECS)/objects/vars.sh; \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$PLATFORM_DIR/KLayout/asap7.lyt \
    --output $(ECS)/objects/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
    --reference-dir $(ECS) --map-files $$(ls $$PLATFORM_DIR/*.map 2>/dev/null); \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(ECS)/$(1).def \
    -rd in_files="$$GDS_FILES" -rd seal_file= -rd out_file=$(ECS)/$(1).part.gds \
    -rd tech_file=$(ECS)/objects/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
    > $(ECS)/logs/$(1)_gds.log 2>&1 || { tail -20 $(ECS)/logs/$(1)_gds.log; exit 1; }
@$(PYTHON_EXE) flow/check_layers.py $(ECS)/$(1).part.gds
@mv $(ECS)/$(1).part.gds $(ECS)/$(1).gds
endef

.PHONY: cts grt route eco finish gds views

# Clock tree and repair
$(eval $(call stamp,cts,$(PLACED_DB) flow/cts.tcl $(BACKEND_COMMON) $(STAMPS)/repair_settings.txt))
$(ECS)/4_1_cts.odb: $(STAMPS)/cts
	$(call BACKEND,cts,$(PLACED_DB),$@,cts)

$(eval $(call stamp,cts_hold,$(ECS)/4_1_cts.odb flow/cts_hold.tcl $(BACKEND_COMMON) $(STAMPS)/repair_settings.txt))
$(ECS)/4_cts.odb: $(STAMPS)/cts_hold
	$(call BACKEND,cts_hold,$(ECS)/4_1_cts.odb,$@,cts_hold)

cts: $(ECS)/4_cts.odb

# Global routing, which stops before detailed routing on congestion or far-off slack
$(eval $(call stamp,grt,$(ECS)/4_cts.odb flow/route.tcl $(BACKEND_COMMON) $(STAMPS)/repair_settings.txt $(STAMPS)/route_settings.txt))
$(ECS)/5_1_grt.odb: $(STAMPS)/grt
	$(call BACKEND,route,$(ECS)/4_cts.odb,$@,grt,ROUTE_STEP=global ROUTE_SLACK_LIMIT=$(ROUTE_SLACK_LIMIT) ROUTE_REPAIR=$(ROUTE_REPAIR) ROUTE_REPAIR_PASSES=$(ROUTE_REPAIR_PASSES))

grt: $(ECS)/5_1_grt.odb

# Detailed routing
$(eval $(call stamp,route,$(ECS)/5_1_grt.odb flow/route.tcl $(BACKEND_COMMON)))
$(ECS)/5_route.odb: $(STAMPS)/route
	$(call BACKEND,route,$(ECS)/5_1_grt.odb,$@,route,ROUTE_STEP=detail)

route: $(ECS)/5_route.odb

# Extract the routed design for the ECO round
$(eval $(call stamp,extract,$(ECS)/5_route.odb flow/extract.tcl $(BACKEND_COMMON)))
$(ECS)/5_route.spef: $(STAMPS)/extract
	$(call BACKEND,extract,$(ECS)/5_route.odb,$@,extract)

# Repair what is left on the routed design and route it again, in rounds that end when the routed
# design's own extraction meets the acceptance limits (flow/eco_rounds.sh)
# flock refuses a second copy of the rounds in the same build folder.
$(eval $(call stamp,eco,$(ECS)/5_route.odb $(ECS)/5_route.spef flow/eco.tcl flow/eco_route.tcl flow/eco_passes.sh \
  flow/eco_rounds.sh flow/eco_check.tcl flow/parasitics.tcl flow/extract.tcl $(BACKEND_COMMON) $(STAMPS)/eco_settings.txt $(ECO_EDIT_TCL)))
$(ECS)/5_3_eco.odb: $(STAMPS)/eco
	@set -o pipefail; echo "backend: eco from $(ECS)/5_route.odb"; start=$$(date +%s); \
	  FLOW_VARS=$(ECS)/objects/vars.tcl ECS_BUILD=$(ECS) BACKEND_THREADS=$(BACKEND_THREADS) $(ECO_SETTINGS) \
	  flock --nonblock --conflict-exit-code 75 $(ECS)/eco.lock \
	  flow/eco_rounds.sh $(ECS)/5_route.odb $(ECS)/5_route.spef $@ $(ECO_ROUNDS) || exit 1; \
	  echo "backend: eco done in $$(( $$(date +%s) - start )) s"

eco: $(ECS)/5_3_eco.odb

# Fill and the final database, DEF and netlist
FINISH_IN := $(if $(filter 1,$(ECO_ROUND)),$(ECS)/5_3_eco.odb,$(ECS)/5_route.odb)
$(eval $(call stamp,finish,$(FINISH_IN) flow/finish.tcl $(BACKEND_COMMON)))
$(ECS)/6_final.odb $(ECS)/6_final.def $(ECS)/6_final.v &: $(STAMPS)/finish
	$(call BACKEND,finish,$(FINISH_IN),$(ECS)/6_final.odb,finish)

finish: $(ECS)/6_final.odb

$(eval $(call stamp,gds,$(ECS)/6_final.def flow/check_layers.py))
$(ECS)/6_final.gds: $(STAMPS)/gds
	$(call stream,6_final)

gds: $(ECS)/6_final.gds

# Name the last commit of the design inputs in every view, marked when the work tree differs from it
# A commit that changes only documents or sign-off settings leaves the name, and so the views, as they were.
DESIGN_INPUTS := rtl flow scripts design.json Makefile
DESIGN_COMMIT := $(shell git log -1 --format=%H -- $(DESIGN_INPUTS) | cut -c1-12)$(if $(shell git status --porcelain -- $(DESIGN_INPUTS)),-modified)
$(eval $(call settings,views_commit,$(DESIGN_COMMIT)))

# Hand-off views, each corner's model in a session of its own
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef .v .sdc _shift.sdc _SS.lib _FF.lib .spef)
$(eval $(call stamp,views,$(ECS)/6_final.odb flow/views.tcl flow/extract.tcl flow/check_layers.py flow/corners.tcl \
  $(ECS)/objects/vars.tcl flow/ecs_func.sdc flow/ecs_shift.sdc $(STAMPS)/views_commit.txt))
$(VIEW_FILES) &: $(STAMPS)/views
	@test -n "$(DESIGN_COMMIT)" || { echo "backend: no commit of the design inputs found"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	$(call BACKEND,extract,$(ECS)/6_final.odb,$(VIEWS_DIR)/$(DESIGN_TOP).spef,views_extract)
	$(call BACKEND,views,$(ECS)/6_final.odb,,views_abstract,VIEW=abstract VIEWS_SDC=$(VIEWS_SDC) DESIGN_COMMIT=$(DESIGN_COMMIT))
	$(call BACKEND,views,$(ECS)/6_final.odb,,views_shift,VIEW=shift VIEWS_SDC=$(SHIFT_SDC) DESIGN_COMMIT=$(DESIGN_COMMIT))
	$(call BACKEND,views,$(ECS)/6_final.odb,,views_SS,VIEW=SS VIEWS_SDC=$(VIEWS_SDC) DESIGN_COMMIT=$(DESIGN_COMMIT))
	$(call BACKEND,views,$(ECS)/6_final.odb,,views_FF,VIEW=FF VIEWS_SDC=$(VIEWS_SDC) DESIGN_COMMIT=$(DESIGN_COMMIT))
	@$(PYTHON_EXE) flow/check_layers.py $(VIEWS_DIR)/$(DESIGN_TOP).lef

views: $(ECS)/6_final.gds $(VIEW_FILES)

# Fingerprints of every stage's result, which make handoff commits beside the views, so that a
# rebuild can be held to the build that made them stage by stage (make stages-check)
STAGE_RESULTS := $(addprefix $(ECS)/,results/1_synth.v scan_swap.odb global_place.odb scan_stitch.odb \
  detail_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_route.spef 5_3_eco.odb 6_final.odb)
$(ECS)/stages.txt: $(STAGE_RESULTS) scripts/stage_fingerprints.py $(STAMPS)/views_commit.txt
	python3 scripts/stage_fingerprints.py write $(ECS) $(DESIGN_COMMIT) $@
stages: $(ECS)/stages.txt

# Copy the views that chip integration takes into the committed folder, which sign-off holds equal
# to the views of the next make signoff. GDS, SPEF, netlist and logs stay in the build folder.
HANDOFF_DIR := views
HANDOFF_FILES := $(addprefix $(DESIGN_TOP),.lef _SS.lib _FF.lib .sdc _shift.sdc)
HANDOFF_STAGES := $(HANDOFF_DIR)/$(DESIGN_TOP)_stages.txt
.PHONY: handoff handoff-commit stages stages-check
handoff-commit:
	@case "$(DESIGN_COMMIT)" in *-modified) \
	  echo "handoff: the design inputs differ from commit $(DESIGN_COMMIT:-modified=); commit them first"; exit 1;; esac

handoff: handoff-commit $(VIEW_FILES) $(ECS)/stages.txt
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(HANDOFF_FILES); do \
	  cp $(VIEWS_DIR)/$$file $(HANDOFF_DIR)/$$file && echo "handoff: $(HANDOFF_DIR)/$$file"; done
	@cp $(ECS)/stages.txt $(HANDOFF_STAGES) && echo "handoff: $(HANDOFF_STAGES)"
	@$(PYTHON_EXE) flow/check_layers.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef
	@echo "handoff: views of design commit $(DESIGN_COMMIT) in $(HANDOFF_DIR)/"

# Hold the build to the committed build stage by stage; STAGES names a part of them
STAGES ?=
stages-check:
	python3 scripts/stage_fingerprints.py check $(HANDOFF_STAGES) $(ECS) $(STAGES)
