# Truncation ECO on the routed base database

source $::env(FLOW_DIR)/scripts/stage_timing.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/scripts/eco_procs.tcl

# Load the base with its extracted parasitics and the repair stage's constraints
# The SPEF is read before the SDC as well as after it, as sign-off reads it:
# the port budgets' reference register (at_mean_arrival) is chosen when the
# SDC is read, and chosen from latencies without wires it can lie far from
# the mean (82 ps late at SS on run 18's base, runs/r19_eco.rst).
read_db $::env(ECO_BASE_DB)
reload_spef $::env(ECO_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
reload_spef $::env(ECO_BASE_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
report_stage_timing eco_base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that the base is routed
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "the ECO base $::env(ECO_BASE_DB) is not routed"
}

# Lay out the patch
lassign [note_state] base_pins base_cells
remove_fillers
source $::env(FLOW_DIR)/scripts/route_layers.tcl
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
puts "ECO patch: [llength $patch_cells] cells added"

# Legalize the patch, size its cells on placement estimates, route it and time it
# load_extracted saves each routed database (8_eco_patch.odb, 8_eco_repairN.odb).
set placed [place_changed $base_cells]
puts "ECO patch: $placed cells legalized"
estimate_parasitics -placement
if {[size_new_cells $patch_cells] > 0} {
  estimate_parasitics -placement
}
size_new_cells_for_setup $patch_cells
set placed [place_changed $base_cells]
puts "ECO patch: $placed cells legalized after sizing"
check_disturbance $base_cells
route_nets [changed_nets $base_pins $base_cells] $base_cells
load_extracted 8_eco_patch
report_stage_timing eco_patch
report_worst eco_patch

# Repair on the extracted wires, route the repair and time it again
# A second round takes whatever the first one's routes left, and each round
# repairs only what misses (repair_routed).
set round 1
set spef 8_eco_patch
while {[missed] && $round <= $::env(ECO_REPAIR_ROUNDS)} {
  set parts [missed_parts]
  lassign [note_state] round_pins round_cells
  global_route -start_incremental
  repair_routed $::env(RESULTS_DIR)/$spef.spef $parts
  set placed [place_changed $round_cells]
  puts "ECO repair $round: $placed cells added or resized"
  check_disturbance $base_cells
  route_nets [changed_nets $round_pins $round_cells] $round_cells
  set spef 8_eco_repair$round
  load_extracted $spef
  report_stage_timing eco_repair$round
  report_worst eco_repair$round
  incr round
}
report_checks -path_delay max -corner slow -sort_by_slack -digits 1 -fields {fanout cap}
report_checks -path_delay min -corner fast -sort_by_slack -digits 1 -fields {fanout cap}

# Count the cells added, removed, resized and moved since the base
set counts [count_disturbance $base_cells $::env(RESULTS_DIR)/8_eco_cells_list.txt ""]
set report [open $::env(RESULTS_DIR)/8_eco_cells.txt w]
puts $report "added [dict get $counts added]\nremoved [dict get $counts removed]"
puts $report "resized [dict get $counts resized]\nmoved [dict get $counts moved]\ntotal [dict get $counts total]"
close $report

# Fill the rows again and save as the eco variant's routed database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
set sdc [file join [file dirname $::env(ECO_BASE_DB)] 5_route.sdc]
if {![file exists $sdc]} {
  set sdc [file rootname $::env(ECO_BASE_DB)].sdc
}
file copy -force $sdc $::env(RESULTS_DIR)/5_route.sdc
