# spiht_enc

FLOW = $(MAKE) --no-print-directory -C flow

.PHONY: synth floorplan place report check image ci-place cts grt route fill final repair repair-final \
  repair2 repair2-final repair3 repair3-final image-final congestion-image power-sources eco eco-final check-eco-cells \
  check-eco-cells-selftest

# Physical flow
synth floorplan place report check image ci-place cts grt route fill final repair repair-final \
  repair2 repair2-final repair3 repair3-final image-final congestion-image eco eco-final check-eco-cells check-eco-cells-selftest:
	$(FLOW) $@

# Supply feed points for IR analysis, from the floorplan's M7 straps
FLOORPLAN_DB = build/flow/results/asap7/spiht_enc/base/2_floorplan.odb
SOURCES_FILE = signoff/power_sources.toml

power-sources: floorplan
	SOURCES_DB=$(FLOORPLAN_DB) SOURCES_FILE=$(SOURCES_FILE) \
	  openroad -no_init -exit flow/scripts/power_sources.tcl

# Own simulation checks
include checks/checks.mk
include tb/tb.mk

# Truncation ECO, RTL side
include eco/eco.mk

# Continuous integration
include ci.mk

# Full sign-off, outside continuous integration
include signoff.mk

include handoff/handoff.mk

# Layout checks: reserved M7 tracks and the floorplan stack self-test
include flow/layout_checks.mk
