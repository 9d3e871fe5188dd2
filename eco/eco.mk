# Truncation ECO, RTL side

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_PATCH = $(ECO_ROOT)/eco/truncation.patch
ECO_BUILD = $(ECO_ROOT)/build/eco

.PHONY: eco-rtl eco-lint eco-cells check-trace-eco

# Copy rtl/ and apply the patch, or stop if any hunk does not apply
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r $(ECO_ROOT)/rtl $(ECO_BUILD)/rtl
	cd $(ECO_BUILD) && patch -p1 --dry-run --batch --fuzz=0 < $(ECO_PATCH) \
	  || { rm -rf $(ECO_BUILD)/rtl; echo "FAIL: $(ECO_PATCH) does not apply cleanly to rtl/"; exit 1; }
	cd $(ECO_BUILD) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	@echo "ECO RTL in $(ECO_BUILD)/rtl"

# Lint against the base warnings
eco-lint: eco-rtl
	cd $(ECO_ROOT) && bash eco/lint.sh

# Cells added by the patch, unit by unit
eco-cells: eco-rtl
	cd $(ECO_ROOT) && bash eco/cell_count.sh

# Port trace of both packers on the patched RTL
check-trace-eco: eco-rtl
	cd $(ECO_ROOT) && python3 eco/make_full_case.py --check
	cd $(ECO_ROOT) && python3 eco/trace_eco.py
