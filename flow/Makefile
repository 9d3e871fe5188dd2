# spiht_enc physical flow

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME   ?= /opt/orfs/flow
WORK_HOME   ?= $(PROJECT_DIR)/build/flow
NUM_CORES   ?= 8
LANES       ?= 14

RESULTS := $(WORK_HOME)/results/asap7/spiht_enc/base
REPORTS := $(WORK_HOME)/reports/asap7/spiht_enc/base
LOGS    := $(WORK_HOME)/logs/asap7/spiht_enc/base
STAMPS  := $(WORK_HOME)/stamps

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin, and RVT cells serve only as the RTL's clock gate
# and the SDC's port driver.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS_VARIABLES = DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) LANES=$(LANES) RTL_FILES='$(RTL_FILES)' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_VARIABLES)

export TMPDIR ?= /tmp
export STAGE_SETTINGS = LANES=$(LANES) DONT_USE_CELLS=$(DONT_USE_CELLS) RTL=$(RTL_FILES)
STAGE = $(FLOW_DIR)/scripts/stage.sh

SCRIPTS := $(FLOW_DIR)/scripts
SDC     := $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc \
  $(PROJECT_DIR)/constraints/flow.sdc

.PHONY: synth floorplan place report check image ci-place clean \
  cts grt route fill final repair repair-final repair2 repair2-final repair3 repair3-final image-final cts-steps final-steps \
  congestion-image

# Settings of the stages up to a section of config.mk
define config_until
	@mkdir -p $(STAMPS)
	@awk '/^# $(1)$$/ {exit} {print}' $(FLOW_DIR)/config.mk > $(STAMPS)/$(2).config
endef

# Synthesis
synth:
	$(call config_until,Floorplan,synth)
	@$(STAGE) synth $(STAMPS)/synth $(RESULTS)/1_synth.odb \
	  $(RTL_FILES) $(STAMPS)/synth.config $(SCRIPTS)/synth.tcl $(SDC) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, taps and power grid
floorplan: synth
	$(call config_until,Placement,floorplan)
	@$(STAGE) floorplan $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb \
	  $(STAMPS)/synth $(STAMPS)/floorplan.config $(SCRIPTS)/floorplan.tcl \
	  $(SCRIPTS)/macro_place.tcl $(SCRIPTS)/tapcell.tcl $(SCRIPTS)/pdn.tcl \
	  $(SCRIPTS)/reserve_tracks.tcl -- \
	  $(ORFS) do-floorplan

# Global and detailed placement
# Placement hashes the settings up to the clock tree, saved as config.mk
# without the blank line before that section, so later stages' settings
# don't rerun it.
place: floorplan
	@mkdir -p $(STAMPS)/place_settings
	@awk '/^# Clock tree$$/ {exit} {print}' $(FLOW_DIR)/config.mk | sed '$${/^$$/d}' \
	  > $(STAMPS)/place_settings/config.mk
	@$(STAGE) place $(STAMPS)/place $(RESULTS)/3_place.odb \
	  $(STAMPS)/floorplan $(STAMPS)/place_settings/config.mk $(SCRIPTS)/scan_chains.tcl $(SCRIPTS)/pins.tcl \
	  $(SCRIPTS)/place_halos.tcl $(SCRIPTS)/release_halos.tcl $(SCRIPTS)/mirror_stable.tcl -- \
	  $(ORFS) do-place

# Timing and sign-off readiness at placement
report: place
	@$(STAGE) report $(STAMPS)/report $(REPORTS)/place_timing.rpt \
	  $(STAMPS)/place $(SCRIPTS)/report_place.tcl $(SDC) -- \
	  $(ORFS) run RUN_SCRIPT=$(SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Clock tree, timing repair and shift-mode hold
cts: place
	$(call config_until,Routing,cts)
	@$(STAGE) cts $(STAMPS)/cts $(RESULTS)/4_cts.odb \
	  $(STAMPS)/place $(STAMPS)/cts.config $(SCRIPTS)/cts_prepare.tcl $(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/scan_reorder.tcl \
	  $(SCRIPTS)/shift_hold.tcl $(SCRIPTS)/stage_timing.tcl $(SDC) -- \
	  $(MAKE) -f $(FLOW_DIR)/Makefile cts-steps

cts-steps:
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

# Global route with its repair
grt: cts
	$(call config_until,Detailed route,grt)
	@$(STAGE) grt $(STAMPS)/grt $(RESULTS)/5_1_grt.odb \
	  $(STAMPS)/cts $(STAMPS)/grt.config $(SCRIPTS)/route_layers.tcl \
	  $(SCRIPTS)/route_report.tcl -- \
	  $(ORFS) do-5_1_grt

# Detailed route
route: grt
	$(call config_until,Fill,route)
	@$(STAGE) route $(STAMPS)/route $(RESULTS)/5_2_route.odb \
	  $(STAMPS)/grt $(STAMPS)/route.config $(SCRIPTS)/route_layers.tcl -- \
	  $(ORFS) do-5_2_route

# Fill cells
fill: route
	$(call config_until,Final,fill)
	@$(STAGE) fill $(STAMPS)/fill $(RESULTS)/5_route.odb \
	  $(STAMPS)/route $(STAMPS)/fill.config -- \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, GDS and timing at both corners
final: fill
	$(call config_until,Repair,final)
	@$(STAGE) final $(STAMPS)/final $(RESULTS)/6_final.gds \
	  $(STAMPS)/fill $(STAMPS)/final.config $(SCRIPTS)/report_final.tcl \
	  $(SCRIPTS)/stage_timing.tcl -- \
	  $(MAKE) -f $(FLOW_DIR)/Makefile final-steps

# Repair on the routed database, and its final stage
REPAIR_RESULTS := $(WORK_HOME)/results/asap7/spiht_enc/repair

repair: final
	@$(STAGE) repair $(STAMPS)/repair $(REPAIR_RESULTS)/5_route.odb \
	  $(STAMPS)/final $(FLOW_DIR)/config.mk $(SCRIPTS)/repair_routed.tcl $(SCRIPTS)/route_layers.tcl \
	  $(SCRIPTS)/stage_timing.tcl $(SDC) -- \
	  $(ORFS) run RUN_SCRIPT=$(SCRIPTS)/repair_routed.tcl RUN_LOG_NAME_STEM=7_repair \
	  REPAIR_RESULTS_DIR=$(REPAIR_RESULTS)

repair-final: repair
	@$(STAGE) repair-final $(STAMPS)/repair-final $(REPAIR_RESULTS)/6_final.gds \
	  $(STAMPS)/repair $(SCRIPTS)/report_final.tcl $(SCRIPTS)/stage_timing.tcl -- \
	  $(MAKE) -f $(FLOW_DIR)/Makefile final-steps FLOW_VARIANT=repair

# Second repair pass on the first pass's final database
# The first pass times the nets it creates without parasitics, so its hold
# repair fell short by up to 10 ps once they were extracted.
REPAIR2_RESULTS := $(WORK_HOME)/results/asap7/spiht_enc/repair2

repair2: repair-final
	@$(STAGE) repair2 $(STAMPS)/repair2 $(REPAIR2_RESULTS)/5_route.odb \
	  $(STAMPS)/repair-final $(FLOW_DIR)/config.mk $(SCRIPTS)/repair_routed.tcl $(SCRIPTS)/route_layers.tcl \
	  $(SCRIPTS)/stage_timing.tcl $(SDC) -- \
	  $(ORFS) run FLOW_VARIANT=repair RUN_SCRIPT=$(SCRIPTS)/repair_routed.tcl RUN_LOG_NAME_STEM=7_repair2 \
	  REPAIR_RESULTS_DIR=$(REPAIR2_RESULTS)

repair2-final: repair2
	@$(STAGE) repair2-final $(STAMPS)/repair2-final $(REPAIR2_RESULTS)/6_final.gds \
	  $(STAMPS)/repair2 $(SCRIPTS)/report_final.tcl $(SCRIPTS)/stage_timing.tcl -- \
	  $(MAKE) -f $(FLOW_DIR)/Makefile final-steps FLOW_VARIANT=repair2

# Third repair pass on the second pass's final database
# In run 18 the second pass buffered a record clock leaf whose new wire it
# could not time, and hold at its registers then missed by 3.6 ps at SS on
# the extracted database.
REPAIR3_RESULTS := $(WORK_HOME)/results/asap7/spiht_enc/repair3

repair3: repair2-final
	@$(STAGE) repair3 $(STAMPS)/repair3 $(REPAIR3_RESULTS)/5_route.odb \
	  $(STAMPS)/repair2-final $(FLOW_DIR)/config.mk $(SCRIPTS)/repair_routed.tcl $(SCRIPTS)/route_layers.tcl \
	  $(SCRIPTS)/stage_timing.tcl $(SDC) -- \
	  $(ORFS) run FLOW_VARIANT=repair2 RUN_SCRIPT=$(SCRIPTS)/repair_routed.tcl RUN_LOG_NAME_STEM=7_repair3 \
	  REPAIR_RESULTS_DIR=$(REPAIR3_RESULTS)

repair3-final: repair3
	@$(STAGE) repair3-final $(STAMPS)/repair3-final $(REPAIR3_RESULTS)/6_final.gds \
	  $(STAMPS)/repair3 $(SCRIPTS)/report_final.tcl $(SCRIPTS)/stage_timing.tcl -- \
	  $(MAKE) -f $(FLOW_DIR)/Makefile final-steps FLOW_VARIANT=repair3

final-steps:
	$(ORFS) do-final
	$(ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/report_final.tcl RUN_LOG_NAME_STEM=6_timing

# Floorplan and scan targets
check: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check

# Picture of the placed layout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

image: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd lef_files='$(IMAGE_LEFS)' \
	  -rd image=$(REPORTS)/3_place.png -r $(SCRIPTS)/layout_image.py

# Picture of the routed layout
image-final: final
	klayout -zz -rd def_file=$(RESULTS)/6_final.def -rd lef_files='$(IMAGE_LEFS)' \
	  -rd image=$(REPORTS)/6_final.png -rd style=routed -r $(SCRIPTS)/layout_image.py

# Routing congestion map after global route
LAYER_SETTINGS = MIN_ROUTING_LAYER SIGNAL_TOP_LAYER CLOCK_BOTTOM_LAYER ROUTING_LAYER_ADJUSTMENT
config_value = $(shell sed -n 's/^export $(1) = //p' $(FLOW_DIR)/config.mk)

# The map comes from the GUI's heat map, so openroad runs with an offscreen GUI.
congestion-image: grt
	FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) $(foreach name,$(LAYER_SETTINGS),$(name)=$(call config_value,$(name))) \
	  CONGESTION_DB=$(RESULTS)/5_1_grt.odb CONGESTION_CSV=$(REPORTS)/congestion.csv \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit $(SCRIPTS)/congestion_map.tcl
	klayout -zz -rd csv_file=$(REPORTS)/congestion.csv -rd image=$(REPORTS)/5_congestion.png \
	  -r $(SCRIPTS)/heatmap_image.py

# CI: synthesis through detailed placement on 8 threads, then the checks
ci-place:
	$(MAKE) -f $(FLOW_DIR)/Makefile NUM_CORES=8 report check

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports \
	  $(WORK_HOME)/objects $(STAMPS)

# Truncation ECO on the routed base
include $(FLOW_DIR)/eco.mk
