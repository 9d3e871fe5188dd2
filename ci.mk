# Test targets run by continuous integration

SIGNOFF_CONFIG = signoff/spiht_enc.toml
PLACED_DB = build/flow/results/asap7/spiht_enc/base/3_place.odb

.PHONY: test test-model test-function test-early check-sources check-placed

# Everything that continuous integration runs
test: test-model test-function tb-cases-check tb-timing-check tb-eco tb-eco-timing-check \
  check-trace check-trace-eco check-latency check-xprop check-mask check-packer test-early check-mix \
  check-sources check-scan check-placed check-stacks-selftest check-eco-cells-selftest

# Reference model and the generated bench cases
test-model:
	python3 -m pytest -q model/tests
	python3 model/generate_cases.py --check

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
