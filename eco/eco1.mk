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
