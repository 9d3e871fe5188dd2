# Testbench targets

TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_RTL ?= $(TB_ROOT)/build/eco/rtl

.PHONY: tb-run tb-cases tb-cases-check tb-timing tb-timing-check tb-eco tb-eco-timing tb-eco-timing-check \
  tb-bad-inputs

# Every bench run on the design, outside sign-off
tb-run:
	cd $(TB_ROOT) && python3 tb/bench_runs.py run

# The bench's own cases, from the reference model
tb-cases:
	cd $(TB_ROOT) && python3 tb/make_cases.py

tb-cases-check:
	cd $(TB_ROOT) && python3 tb/make_cases.py --check

# Port timing references, from the build with the reference packer
tb-timing:
	cd $(TB_ROOT) && python3 tb/bench_runs.py record

tb-timing-check:
	cd $(TB_ROOT) && python3 tb/bench_runs.py check

# ECO revision, on the patched copy that make eco-rtl writes
tb-eco: eco-rtl
	cd $(TB_ROOT) && python3 tb/bench_runs.py run --revision eco --rtl $(ECO_RTL)

tb-eco-timing: eco-rtl
	cd $(TB_ROOT) && python3 tb/bench_runs.py record --revision eco --rtl $(ECO_RTL)

tb-eco-timing-check: eco-rtl
	cd $(TB_ROOT) && python3 tb/bench_runs.py check --revision eco --rtl $(ECO_RTL)

# Broken copies of the design that the bench must catch
tb-bad-inputs:
	cd $(TB_ROOT) && python3 tb/bad_inputs.py
