# Release 1.1: weighted shares within a full port

# Copy the 1.0 RTL, testbench, model and tests, apply the ECO's patches, and write the cases from
# the patched model
ECO1 := $(BUILD)/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
$(ECO1)/design.json: design.json eco/eco1/design.py $(ECO1_PATCHES) $(RTL) $(BENCH) model/ecs_model.py \
  $(wildcard tests/cases/*)
	@rm -rf $(ECO1)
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
