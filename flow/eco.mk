# Truncation ECO on the routed base database

ECO_WORK      ?= $(PROJECT_DIR)/build/eco_phys
ECO_RTL_DIR   ?= $(PROJECT_DIR)/build/eco/rtl
ECO_RTL_FILES  = $(sort $(wildcard $(ECO_RTL_DIR)/*.sv))
ECO_BASE_HOME ?= $(WORK_HOME)
ECO_BASE_VARIANT ?= repair3
ECO_BASE_DB   ?= $(ECO_BASE_HOME)/results/asap7/spiht_enc/$(ECO_BASE_VARIANT)/6_final.odb
ECO_BASE_SPEF ?= $(patsubst %.odb,%.spef,$(ECO_BASE_DB))
ECO_BASE_TARGET ?= $(ECO_BASE_VARIANT)-final
ECO_PATCH     ?= $(ECO_WORK)/patch

# Disturbance limit of the specification, in cells added, removed, resized
# and moved. The stage stops before any route that would exceed it, and
# check-eco-cells holds the final count to it.
ECO_CELL_LIMIT ?= 400

# Repair margins in ps, and rounds of repair on the routed patch
# Both margins lie under the base's own worst slack (setup +15.2 ps at SS,
# hold +5.4 ps at FF, run 18's sign-off, both at SRAM inputs), so that its
# paths are left alone. The stage's own timing of the base reads the same
# figures, since it reads the base's SPEF before its constraints, as
# sign-off does (eco_stage.tcl). A round follows while setup in the stage's
# timing is under the margin less ECO_SETUP_SLACK_GAP, or hold or slew misses.
ECO_SETUP_MARGIN ?= 10
ECO_SETUP_SLACK_GAP ?= 5
ECO_HOLD_MARGIN ?= 4
ECO_REPAIR_ROUNDS ?= 3

# Setup repair passes within a round, each on the SPEF read again
ECO_SETUP_PASSES ?= 6

# Slew limit in ps that the patch's own cells are sized to, less SLEW_MARGIN:
# the Liberty max_transition of every output pin of the cells in use
ECO_SLEW_LIMIT ?= 320

# Detailed routes of one step, each on the nets around the last one's
# unreachable pin stripped (DRT-1231, eco_procs.tcl)
ECO_ROUTE_ATTEMPTS ?= 3

# Reach in um from a changed cell of the unchanged cells' M2 pins whose nets
# are stripped before each route (derived under The stage in eco/README.md)
ECO_STRIP_REACH ?= 0.5

# The router's result depends on its thread count, so the stage always runs on this many
ECO_CORES ?= 8

ECO_BASE_RESULTS := $(ECO_BASE_HOME)/results/asap7/spiht_enc/base
ECO_FLOW  := $(ECO_WORK)/flow
ECO_SYNTH := $(ECO_FLOW)/results/asap7/spiht_enc/base
ECO_NAMES := $(ECO_WORK)/names
ECO_LIBERTY = $(sort $(foreach family,AO OA INVBUF SIMPLE,$(foreach vt,LVT SLVT RVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))))

.PHONY: eco-synth eco-names eco-patch eco eco-final check-eco-cells check-eco-cells-selftest

# Synthesis of the ECO RTL, with the base's script and settings
eco-synth:
	@test -n "$(ECO_RTL_FILES)" || { echo "No ECO RTL in $(ECO_RTL_DIR), run make eco-rtl first"; exit 1; }
	$(MAKE) -f $(FLOW_DIR)/Makefile synth WORK_HOME=$(ECO_FLOW) RTL_FILES='$(ECO_RTL_FILES)'

# Register names of both syntheses
# Each run repeats its synthesis from the same elaborated RTL with the names
# dumped, and must write a netlist equal to the one it names.
define eco_names
	@mkdir -p $(ECO_NAMES)/$(1)/results/asap7/spiht_enc/base
	cp $(2)/1_1_yosys_canonicalize.rtlil $(ECO_NAMES)/$(1)/results/asap7/spiht_enc/base/
	@$(STAGE) names-$(1) $(ECO_NAMES)/$(1)/stamp $(ECO_NAMES)/$(1)/results/asap7/spiht_enc/base/premap.il \
	  $(2)/1_1_yosys_canonicalize.rtlil $(2)/1_2_yosys.v $(SCRIPTS)/synth.tcl $(SCRIPTS)/eco_names.tcl -- \
	  $(ORFS) WORK_HOME=$(ECO_NAMES)/$(1) SYNTH_SCRIPT=$(SCRIPTS)/eco_names.tcl do-yosys
	cmp $(ECO_NAMES)/$(1)/results/asap7/spiht_enc/base/1_2_yosys.v $(2)/1_2_yosys.v
endef

eco-names: eco-synth
	$(call eco_names,base,$(ECO_BASE_RESULTS))
	$(call eco_names,eco,$(ECO_SYNTH))

# Logic patch from the base database to the ECO netlist
# The hash seed is fixed, so that the patch repeats exactly.
ECO_DUMP = openroad -no_init -no_splash -exit $(SCRIPTS)/eco_dump.tcl
ECO_PATCH_STEPS = \
  ECO_DUMP_DB=$(ECO_BASE_DB) ECO_DUMP_FILE=$(ECO_PATCH)/base.txt $(ECO_DUMP) && \
  ECO_DUMP_DB=$(ECO_SYNTH)/1_synth.odb ECO_DUMP_FILE=$(ECO_PATCH)/eco.txt $(ECO_DUMP) && \
  PYTHONHASHSEED=0 python3 $(SCRIPTS)/eco_patch.py --base $(ECO_PATCH)/base.txt \
    --base-names $(ECO_NAMES)/base/results/asap7/spiht_enc/base \
    --eco $(ECO_PATCH)/eco.txt --eco-names $(ECO_NAMES)/eco/results/asap7/spiht_enc/base \
    --liberty $(ECO_LIBERTY) --patch $(ECO_PATCH)/patch.tcl --report $(ECO_PATCH)/patch.json

# A trial on another database sets ECO_BASE_TARGET empty
eco-patch: eco-names $(ECO_BASE_TARGET)
	@test -f $(ECO_BASE_DB) || { echo "No base database $(ECO_BASE_DB)"; exit 1; }
	@mkdir -p $(ECO_PATCH)
	@$(STAGE) eco-patch $(ECO_PATCH)/stamp $(ECO_PATCH)/patch.tcl \
	  $(ECO_BASE_DB) $(ECO_SYNTH)/1_synth.odb $(ECO_NAMES)/base/stamp $(ECO_NAMES)/eco/stamp \
	  $(SCRIPTS)/eco_dump.tcl $(SCRIPTS)/eco_patch.py -- \
	  sh -c '$(ECO_PATCH_STEPS)'

# Patch, place, route and repair, as the eco variant's routed database
ECO_RESULTS := $(WORK_HOME)/results/asap7/spiht_enc/eco

eco: eco-patch
	@$(STAGE) eco $(STAMPS)/eco $(ECO_RESULTS)/5_route.odb \
	  $(ECO_PATCH)/stamp $(ECO_BASE_SPEF) $(FLOW_DIR)/config.mk $(FLOW_DIR)/eco.mk $(SCRIPTS)/eco_stage.tcl $(SCRIPTS)/eco_procs.tcl \
	  $(SCRIPTS)/route_layers.tcl $(SCRIPTS)/stage_timing.tcl $(SDC) -- \
	  $(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(SCRIPTS)/eco_stage.tcl RUN_LOG_NAME_STEM=8_eco FLOW_VARIANT=eco \
	  ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_SPEF=$(ECO_BASE_SPEF) ECO_PATCH_TCL=$(ECO_PATCH)/patch.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	  ECO_SETUP_SLACK_GAP=$(ECO_SETUP_SLACK_GAP) ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
	  ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_STRIP_REACH=$(ECO_STRIP_REACH)

# Final database, GDS and timing of the eco variant
eco-final: eco
	@$(STAGE) eco-final $(STAMPS)/eco-final $(ECO_RESULTS)/6_final.gds \
	  $(STAMPS)/eco $(SCRIPTS)/report_final.tcl $(SCRIPTS)/stage_timing.tcl -- \
	  $(MAKE) -f $(FLOW_DIR)/Makefile final-steps FLOW_VARIANT=eco

# Disturbance against the specification's limit, and the check's own test
check-eco-cells:
	python3 $(SCRIPTS)/eco_cells.py $(ECO_RESULTS)/8_eco_cells.txt --limit $(ECO_CELL_LIMIT)

check-eco-cells-selftest:
	@if python3 $(SCRIPTS)/eco_cells.py $(PROJECT_DIR)/tests/cases/eco_cells_over.txt --limit $(ECO_CELL_LIMIT); then \
	  echo "FAIL: check-eco-cells passed 409 cells"; exit 1; fi
	@echo "PASS: check-eco-cells fails on tests/cases/eco_cells_over.txt"
