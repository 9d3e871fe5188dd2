# spiht_enc ORFS configuration

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PLATFORM_LIB = $(PLATFORM_DIR)/lib/NLDM
export FLOW_DIR PROJECT_DIR

# Design
export DESIGN_NAME     = spiht_enc
export DESIGN_NICKNAME = spiht_enc
export PLATFORM        = asap7

export LANES ?= 14
export RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang

# The flow times the functional mode. FUNC_SDC keeps the path after
# synthesis, when ORFS no longer sets SDC_FILE. The repairs from the clock
# tree on read REPAIR_SDC, which adds the shift paths.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export REPAIR_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# Libraries
# LVT gives the flops and clock buffers, SLVT serves the critical paths
export ASAP7_USE_VT = LVT SLVT

# The RTL's clock gate and the SDC's port driver are RVT cells, so their
# views are read too. Every other RVT cell is kept out by DONT_USE_CELLS.
RVT_SLOW_LIBS = $(PLATFORM_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
RVT_FAST_LIBS = $(PLATFORM_LIB)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Memories have a typical view only, read at both corners
MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x128.lib \
             $(PLATFORM_LIB)/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(RVT_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_FAST_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_REGISTERS = 4
export SCAN_ENABLE_PORT = scan_en

# Floorplan
# ORFS sizes a first core from the synthesized netlist. floorplan.tcl sets
# the outline frozen at RTL freeze after the scan swap (46% and 3:2 on the
# frozen scan netlist).
export CORE_OUTLINE = 289.44 193.05
export UTILIZATION_PERCENT = 46
export CORE_UTILIZATION = $(UTILIZATION_PERCENT)
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/reserve_tracks.tcl
export SYNCHRONIZERS = u_core_reset_sync u_bus_reset_sync
export BANK_CHANNEL = 40
export SLIVER_LIMIT = 14
export HOLD_HALO = 4

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_chains.tcl
export LOCKUP_LATCH_CELL = DLLx1_ASAP7_75t_L
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_halos.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/release_halos.tcl

# Mirror cells with ties broken by net id
# The built-in mirroring visits nets of equal HPWL in heap-address order, so
# a rebuild flipped 4,629 cells where others flipped 4,628 on the same input.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/mirror_stable.tcl

# Put the west and east pins on M6, the lowest layer that crosses the edge
# memory columns, since M5 runs north to south and M1 to M4 are obstructed.
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# Repair slew and load against limits 15% and 10% below the Liberty ones at
# every step, so that the routed wires stay inside them.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS ?= 1

# Clock tree
# The tree is timed and repaired in POST_CTS_TCL, after the constraints are
# read again with propagated clocks.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 15
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# Routing
# Signals stop at M6, so global route keeps more of each layer than the
# platform's 0.25 reserve, which left a few gcells one track over.
export SIGNAL_TOP_LAYER = M6
export CLOCK_BOTTOM_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.15

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl

# Skip antenna repair
# The platform has no antenna diode, and its repair ran for over 15 minutes
# after global route without an end in sight.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed route
# The router takes its layers from set_routing_layers, so the global route's
# layer script runs again before it.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 5

# Fill
# The RTL's clock gates are RVT cells, and the filler placement needs fillers
# of each threshold that a row holds. The platform adds the other ones.
export FILL_CELLS = $(foreach vt,L R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# Final
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Repair
# Hold and slew are repaired once more on the extracted routed database, with
# a margin for the change from the flow's extraction to sign-off's.
export REPAIR_HOLD_MARGIN = 5
export REPAIR_CLOCK_SLEW = 55
export REPAIR_CLOCK_TREE_SLEW = 250
export REPAIR_ROUTE_ATTEMPTS = 2
# Input ports with less setup slack at SS than this (ps) get their buffer
# moved beside their pin
export REPAIR_PORT_SLACK = 20
