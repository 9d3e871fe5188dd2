# Test targets run by continuous integration

SIGNOFF_CONFIG = signoff/spiht_enc.toml
PLACED_DB = build/flow/results/asap7/spiht_enc/base/3_place.odb

.PHONY: test test-model test-function test-early check-sources check-placed check-eco-design \
  check-eco-design-selftest

# Everything that continuous integration runs
test: test-model test-function tb-cases-check tb-timing-check tb-eco tb-eco-timing-check \
  check-eco-design check-eco-design-selftest \
  check-trace check-trace-eco check-latency check-latency-eco check-latency-selftest check-xprop check-mask check-packer test-early check-mix \
  check-sources check-scan check-placed check-stacks-selftest check-eco-cells-selftest

# Reference model and the generated bench cases
test-model:
	python3 -m pytest -q model/tests
	python3 model/generate_cases.py --check

# ECO design description, generated from design.json and tb/eco_bench.json
check-eco-design:
	python3 eco/make_design.py --check

# The check must find the stale copy of the description, with its old run list
check-eco-design-selftest:
	@python3 eco/make_design.py --check --design tests/cases/eco_design_stale.json; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL: check-eco-design ended with status $$status on tests/cases/eco_design_stale.json, not 1"; exit 1; fi
	@echo "PASS: check-eco-design fails on tests/cases/eco_design_stale.json"

# Lock, design description, bench, coverage and mutants
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
test-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff/early

# Committed feed points against the floorplan's straps
check-sources: ci-place
	@mkdir -p build/checks
	SOURCES_DB=$(FLOORPLAN_DB) SOURCES_FILE=build/checks/power_sources.toml \
	  openroad -no_init -exit flow/scripts/power_sources.tcl
	diff -u $(SOURCES_FILE) build/checks/power_sources.toml
	@echo "Feed points in $(SOURCES_FILE) match the floorplan"

# Utilization and outline of the placed database
check-placed: ci-place
	$(MAKE) --no-print-directory check-util PLACED=1
