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
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module ecs_top $(RTL) $(BUILD)/models/models.v

# Build the bench once, then run one test by its plusargs
$(BUILD)/sim/Vecs_tb: $(RTL) $(BENCH) $(BUILD)/models/models.v
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module ecs_tb \
	  -Mdir $(BUILD)/sim $(RTL) $(BENCH) $(BUILD)/models/models.v

sim: $(BUILD)/sim/Vecs_tb
	$(BUILD)/sim/Vecs_tb $(foreach arg,$(TEST),+$(arg)) +period_ns=1.176
