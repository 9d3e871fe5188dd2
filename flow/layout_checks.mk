# Layout checks on copies of the flow's databases

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LAYOUT_RESULTS = build/flow/results/asap7/spiht_enc/base
M7_ODB ?= build/flow/results/asap7/spiht_enc/repair3/6_final.odb
M7_STUDY ?= build/m7study
LAYOUT_OPENROAD = openroad -no_init -no_splash -exit
LAYOUT_SETTING = $(shell sed -n 's/^export $(1) = //p' $(LAYOUT_ROOT)/flow/config.mk)

.PHONY: check-m7 check-m7-selftest check-stacks-selftest m7-study

# No signal or clock shape on M7, nothing of the block's on a reserved track
check-m7:
	cd $(LAYOUT_ROOT) && M7_ODB=$(M7_ODB) $(LAYOUT_OPENROAD) flow/scripts/m7_wires.tcl

# The M7 check must stop on a copy with one signal wire planted on M7
check-m7-selftest:
	cd $(LAYOUT_ROOT) && mkdir -p $(M7_STUDY) && M7_ODB=$(M7_ODB) M7_OUT=$(M7_STUDY)/planted.odb \
	  $(LAYOUT_OPENROAD) flow/scripts/m7_plant_wire.tcl
	@cd $(LAYOUT_ROOT) && log=$(M7_STUDY)/planted.log; \
	  M7_ODB=$(M7_STUDY)/planted.odb $(LAYOUT_OPENROAD) flow/scripts/m7_wires.tcl > $$log 2>&1; status=$$?; \
	  cat $$log; \
	  if [ $$status -ne 0 ] && grep -q 'ERROR FLW-0940' $$log; then \
	    echo "PASS  the M7 check stops on the planted wire"; \
	  else echo "FAIL  the M7 check did not stop on the planted wire (exit $$status)"; exit 1; fi

# Memory stacks: the intact floorplan places, three broken ones must stop
check-stacks-selftest:
	cd $(LAYOUT_ROOT) && BANK_CHANNEL=$(call LAYOUT_SETTING,BANK_CHANNEL) \
	  flow/scripts/stack_selftest.sh $(LAYOUT_RESULTS)/2_1_floorplan.odb $(M7_STUDY)/stacks

# Slack with the top's wires on every reserved M7 track, against the same database without them
# Both runs fail slack on run 7's database, so their exit status is not taken.
# They run one after the other on 4 cores.
m7-study:
	cd $(LAYOUT_ROOT) && mkdir -p $(M7_STUDY) && cp $(M7_ODB) $(M7_STUDY)/base.odb
	cd $(LAYOUT_ROOT) && M7_ODB=$(M7_ODB) M7_OUT=$(M7_STUDY)/with_m7.odb \
	  $(LAYOUT_OPENROAD) flow/scripts/m7_top_wires.tcl
	cd $(LAYOUT_ROOT) && for variant in base with_m7; do \
	  sed "s#^odb = .*#odb = \"$(M7_STUDY)/$$variant.odb\"#" signoff/spiht_enc.toml > $(M7_STUDY)/$$variant.toml; \
	done
	-cd $(LAYOUT_ROOT) && signoff run $(M7_STUDY)/base.toml --only slack -j 4 --out $(M7_STUDY)/so_base
	-cd $(LAYOUT_ROOT) && signoff run $(M7_STUDY)/with_m7.toml --only slack -j 4 --out $(M7_STUDY)/so_with
	cd $(LAYOUT_ROOT) && python3 flow/scripts/m7_compare.py \
	  $(M7_STUDY)/so_base/report.json $(M7_STUDY)/so_with/report.json
