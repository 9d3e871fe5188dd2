# Clock tree study on run 9's placement

STUDY_HOME  := $(PROJECT_DIR)/build/cts_study
STUDY_PLACE := $(PROJECT_DIR)/build/flow/results/asap7/spiht_enc/base

# Runs repeat exactly only at a fixed thread count
STUDY_CORES := 4

CTS_BASE_ARGS := -sink_clustering_enable -repair_clock_nets -sink_clustering_size 15 \
  -sink_clustering_max_diameter 30 -buf_list BUFx12_ASAP7_75t_L

# Attempt settings
# a1 changes only the memory feed and the aclk chain's target. a2 also
# moves the lockup latch and balances the subtrees and branches, in steps of
# about one clock buffer's delay at SS.
STUDY_a1_ARGS := $(CTS_BASE_ARGS)
STUDY_a1_BALANCE := 0
STUDY_a2_ARGS := $(CTS_BASE_ARGS)
STUDY_a2_BALANCE := 1
STUDY_BALANCE_STEP := 26
STUDY_BALANCE_ROUNDS := 3

.PHONY: cts-study-a1 cts-study-a2

study_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(STUDY_HOME)/$(1) NUM_CORES=$(STUDY_CORES) LANES=$(LANES) RTL_FILES='$(RTL_FILES)' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' CTS_ARGS='$(STUDY_$(1)_ARGS)' \
  POST_CTS_TCL=$(SCRIPTS)/cts_study_repair.tcl STUDY_BALANCE=$(STUDY_$(1)_BALANCE) \
  STUDY_BALANCE_STEP=$(STUDY_BALANCE_STEP) \
  STUDY_BALANCE_ROUNDS=$(STUDY_BALANCE_ROUNDS)

# Rebuild the tree from run 9's placement and check it
cts-study-a1 cts-study-a2: cts-study-%:
	@echo "[cts-study-$*] copying run 9's placement"
	@mkdir -p $(STUDY_HOME)/$*/results/asap7/spiht_enc/base
	cp $(STUDY_PLACE)/3_place.odb $(STUDY_PLACE)/3_place.sdc $(STUDY_HOME)/$*/results/asap7/spiht_enc/base/
	rm -f $(STUDY_HOME)/$*/reports/asap7/spiht_enc/base/stage_timing.txt
	@echo "[cts-study-$*] clock tree and its repair"
	$(call study_orfs,$*) do-cts
	$(call study_orfs,$*) run RUN_SCRIPT=$(SCRIPTS)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	@echo "[cts-study-$*] clock check"
	ln -sf results/asap7/spiht_enc/base/4_cts.odb $(STUDY_HOME)/$*/cts_$*.odb
	-$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-clock ODB=$(STUDY_HOME)/$*/cts_$*.odb \
	  > $(STUDY_HOME)/$*/check_clock.log 2>&1
	@tail -n 25 $(STUDY_HOME)/$*/check_clock.log

# Check run 9's own tree under a name of its own
# The check names its output files after the database, so a link keeps them
# apart from those of other trees called 4_cts.
.PHONY: cts-study-check-r09

cts-study-check-r09:
	@mkdir -p $(STUDY_HOME)/r09
	ln -sf $(STUDY_PLACE)/4_cts.odb $(STUDY_HOME)/r09/cts_r09.odb
	-$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-clock ODB=$(STUDY_HOME)/r09/cts_r09.odb \
	  > $(STUDY_HOME)/r09/check_clock.log 2>&1
	@tail -n 25 $(STUDY_HOME)/r09/check_clock.log

# Report the leaves on the flow's own clock wire estimate
# The clock check estimates clock wires with the platform's thin-metal RC,
# while the flow builds and balances the tree on M5. The report gives the
# check's figures on M5, and every leaf net's arrival, latest first.
STUDY_r09_DB = $(STUDY_PLACE)/4_cts.odb
STUDY_a1_DB = $(STUDY_HOME)/a1/results/asap7/spiht_enc/base/4_cts.odb
STUDY_a2_DB = $(STUDY_HOME)/a2/results/asap7/spiht_enc/base/4_cts.odb
STUDY_CLOCK_LAYER := M5

.PHONY: cts-study-report-r09 cts-study-report-a1 cts-study-report-a2

cts-study-report-r09 cts-study-report-a1 cts-study-report-a2: cts-study-report-%:
	@mkdir -p $(STUDY_HOME)/reports
	$(call study_orfs,$*) WORK_HOME=$(STUDY_HOME)/reports run RUN_SCRIPT=$(SCRIPTS)/cts_study_leaves.tcl \
	  RUN_LOG_NAME_STEM=leaves_$* STUDY_DB=$(STUDY_$*_DB) STUDY_CLOCK_LAYER=$(STUDY_CLOCK_LAYER) \
	  STUDY_OUTPUT=$(STUDY_HOME)/reports/leaves_$*.tsv

# Route a study tree and compare its clock arrivals
# Global and detailed route run with the base flow's settings on their own
# thread count. The flow's extraction of the routed database gives the SPEF
# that the clock check then reads, and clock_wires compares every clock net
# on the M5 estimate, the global route guides and the extraction.
STUDY_ROUTE_CORES := 6
STUDY_ROUTED := a2

.PHONY: $(addprefix cts-study-route-,$(STUDY_ROUTED)) $(addprefix cts-study-wires-,$(STUDY_ROUTED))

$(addprefix cts-study-route-,$(STUDY_ROUTED)): cts-study-route-%:
	$(call study_orfs,$*) NUM_CORES=$(STUDY_ROUTE_CORES) do-5_1_grt
	$(call study_orfs,$*) NUM_CORES=$(STUDY_ROUTE_CORES) do-5_2_route

$(addprefix cts-study-wires-,$(STUDY_ROUTED)): cts-study-wires-%:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile -f $(FLOW_DIR)/cts_study.mk clock-wires \
	  CW_HOME=$(STUDY_HOME)/$* CW_DB=$(STUDY_HOME)/$*/results/asap7/spiht_enc/base/5_2_route.odb \
	  CW_MODELS='m5 grt rcx' CW_NAME=$*

# Clock wires of any routed database
# CW_MODELS lists m5, grt, spef (with CW_SPEF) and rcx, which writes
# CW_SPEF. The clock check then reads the same SPEF.
CW_HOME ?= $(STUDY_HOME)/wires
CW_NAME ?= wires
CW_MODELS ?= m5 grt rcx
CW_CORNER ?= slow
CW_REFERENCE = $(or $(lastword $(filter spef rcx,$(CW_MODELS))),$(lastword $(filter grt alone first,$(CW_MODELS))))
CW_SPEF ?= $(CW_HOME)/$(CW_NAME).spef

.PHONY: clock-wires

clock-wires:
	@mkdir -p $(CW_HOME)
	$(ORFS) WORK_HOME=$(CW_HOME)/work NUM_CORES=$(STUDY_CORES) run RUN_SCRIPT=$(SCRIPTS)/clock_wires.tcl \
	  RUN_LOG_NAME_STEM=clock_wires_$(CW_NAME) CW_DB=$(CW_DB) CW_MODELS='$(CW_MODELS)' \
	  CW_SPEF=$(CW_SPEF) CW_CORNER=$(CW_CORNER) CW_OUTPUT=$(CW_HOME)/$(CW_NAME)_$(CW_CORNER)_wires.tsv
	openroad -python -no_init -exit $(SCRIPTS)/clock_wire_shapes.py $(CW_DB) $(CW_HOME)/$(CW_NAME)_shapes.tsv
	python3 $(SCRIPTS)/clock_wires.py $(CW_HOME)/$(CW_NAME)_$(CW_CORNER)_wires.tsv $(CW_HOME)/$(CW_NAME)_shapes.tsv --reference $(CW_REFERENCE) \
	  --model m5 > $(CW_HOME)/$(CW_NAME)_$(CW_CORNER)_m5.txt
	-python3 $(SCRIPTS)/clock_wires.py $(CW_HOME)/$(CW_NAME)_$(CW_CORNER)_wires.tsv $(CW_HOME)/$(CW_NAME)_shapes.tsv --reference $(CW_REFERENCE) \
	  --model grt > $(CW_HOME)/$(CW_NAME)_$(CW_CORNER)_grt.txt
	ln -sf $(CW_DB) $(CW_HOME)/$(CW_NAME).odb
	$(if $(filter spef rcx,$(CW_MODELS)),$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-clock \
	  ODB=$(CW_HOME)/$(CW_NAME).odb SPEF=$(CW_SPEF) > $(CW_HOME)/$(CW_NAME)_check_clock.log 2>&1 || true)
	@head -n 12 $(CW_HOME)/$(CW_NAME)_$(CW_CORNER)_m5.txt
	$(if $(filter spef rcx,$(CW_MODELS)),@tail -n 12 $(CW_HOME)/$(CW_NAME)_check_clock.log)

# Route a study tree with its clock nets first
# A copy of a tree's database is routed with clock_first.tcl ahead of the
# global route, as a variant of its own named after the tree with an f.
STUDY_FIRST := a2

.PHONY: $(addprefix cts-study-first-,$(STUDY_FIRST))

$(addprefix cts-study-first-,$(STUDY_FIRST)): cts-study-first-%:
	@mkdir -p $(STUDY_HOME)/$*f/results/asap7/spiht_enc/base
	cp $(STUDY_HOME)/$*/results/asap7/spiht_enc/base/4_cts.odb $(STUDY_HOME)/$*/results/asap7/spiht_enc/base/4_cts.sdc \
	  $(STUDY_HOME)/$*f/results/asap7/spiht_enc/base/
	$(call study_orfs,$*f) NUM_CORES=$(STUDY_ROUTE_CORES) PRE_GLOBAL_ROUTE_TCL=$(SCRIPTS)/clock_first.tcl do-5_1_grt
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile -f $(FLOW_DIR)/cts_study.mk clock-wires \
	  CW_HOME=$(STUDY_HOME)/$*f CW_DB=$(STUDY_HOME)/$*f/results/asap7/spiht_enc/base/5_1_grt.odb \
	  CW_MODELS='m5 grt' CW_NAME=$*f_grt

# Route the clock-first variant in detail and extract it
.PHONY: $(addprefix cts-study-first-route-,$(STUDY_FIRST))

$(addprefix cts-study-first-route-,$(STUDY_FIRST)): cts-study-first-route-%:
	$(call study_orfs,$*f) NUM_CORES=$(STUDY_ROUTE_CORES) do-5_2_route
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile -f $(FLOW_DIR)/cts_study.mk clock-wires \
	  CW_HOME=$(STUDY_HOME)/$*f CW_DB=$(STUDY_HOME)/$*f/results/asap7/spiht_enc/base/5_2_route.odb \
	  CW_MODELS='m5 grt rcx' CW_NAME=$*f_route
