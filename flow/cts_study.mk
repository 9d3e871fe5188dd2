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
