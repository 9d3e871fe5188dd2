# Simulation checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: check-trace check-latency check-latency-eco check-latency-selftest check-xprop check-scan check-mix check-clock check-util \
  check-mask check-return-valid check-packer

check-trace:
	cd $(CHECKS_ROOT) && python3 checks/trace_compare.py

check-latency:
	cd $(CHECKS_ROOT) && python3 checks/latency.py

# The same on the ECO RTL, which must never raise the stall
check-latency-eco: eco-rtl
	cd $(CHECKS_ROOT) && python3 checks/latency.py --revision eco $(addprefix --replace ,$(wildcard $(CHECKS_ROOT)/build/eco/rtl/*.sv))

# The check must fail on a late lane input and on either revision judged as the other
check-latency-selftest: eco-rtl
	cd $(CHECKS_ROOT) && python3 checks/latency.py --selftest

check-xprop:
	cd $(CHECKS_ROOT) && bash checks/xprop.sh

# Scan shift through every chain and the cell mix, on ODB or the placed database
check-scan:
	cd $(CHECKS_ROOT) && python3 checks/scan_shift.py $(ODB)

check-mix:
	cd $(CHECKS_ROOT) && python3 checks/cell_mix.py $(ODB)

# Clock insertion at the port registers
check-clock:
	cd $(CHECKS_ROOT) && python3 checks/clock_insertion.py $(ODB) $(if $(SPEF),--spef $(SPEF))

# Utilization and core outline
# PLACED=1 takes the placed database and judges its utilization as well.
check-util:
	cd $(CHECKS_ROOT) && python3 checks/utilization.py $(ODB) $(if $(filter 1,$(PLACED)),--placed)

# Open-position mask equivalence, and the packer assertions on every bench run
check-mask:
	cd $(CHECKS_ROOT) && sby -f --sequential --prefix build/formal/lane_packer_mask \
	  tb/formal/lane_packer_mask.sby

# Read-return flag equivalence, on the ECO sequencer
check-return-valid: eco-rtl
	cd $(CHECKS_ROOT) && sby -f --sequential --prefix build/formal/tree_sequencer_return \
	  tb/formal/tree_sequencer_return.sby

check-packer:
	cd $(CHECKS_ROOT) && bash checks/packer_checks.sh
