# Hold repair on the routed database

source $::env(FLOW_DIR)/scripts/stage_timing.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the routed design with its extracted parasitics at both corners
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing eco_start

# Hold the scan ports to their shift budgets too
# The functional constraints bound the scan ports' paths by a maximum delay
# alone, so their hold in shift mode is added here for the repair.
set tester_edge [at_mean_arrival clk]
set_input_delay {*}$tester_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$tester_edge -min 0 [get_ports scan_out*]

# Note each net's pins and each cell's place
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# Take the fillers out and track the routing changes
remove_fillers
source $::env(FLOW_DIR)/scripts/route_layers.tcl
global_route -start_incremental

# Give each far register clock pin its own clock buffer
# A register that the placer put far from its tree branch, like the first
# stage of the core reset synchronizer beside its port, is fed by a long
# leaf wire whose slew breaks the clock pin limit. The distance stays well
# above a leaf cluster's span, since each buffer delays its register.
set clock_buffers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / [$block getDbUnitsPerMicron]}]
  if {$distance > $::env(ECO_CLOCK_PIN_DISTANCE)} {
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pin \
      -location [list [expr {double($pin_x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name clkbuf_eco_$clock_buffers -net_name clknet_eco_$clock_buffers
    puts [format "Clock pin %s is %.1f um from its driver, buffered" [get_full_name $pin] $distance]
    incr clock_buffers
  }
}

# Repair slew, hold and setup
# The delay cells are freed for the hold repair only, as after the tree.
repair_design
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
if {[sta::worst_slack_scene slow max] < 0} {
  repair_timing -setup -verbose
}
detailed_placement

# Strip the wires of every net whose pins changed or moved
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}

# Count the neighbours of every added or moved cell as moved
# An unmoved pin beside a changed cell can lose its access point, and the
# router then stops with DRT-1231 on a net that kept its old wire.
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box yMin] / $bin_size}] [expr {[$box xMin] / $bin_size}]" $inst
}
set neighbours [dict create]
dict for {name flag} $moved {
  set box [[$block findInst $name] getBBox]
  set row [expr {[$box yMin] / $bin_size}]
  set column [expr {[$box xMin] / $bin_size}]
  foreach row_step {-1 0 1} {
    foreach column_step {-1 0 1} {
      set key "[expr {$row + $row_step}] [expr {$column + $column_step}]"
      if {[dict exists $bins $key]} {
        foreach inst [dict get $bins $key] {
          dict set neighbours [$inst getName] 1
        }
      }
    }
  }
}
set moved [dict merge $moved $neighbours]

set rerouted 0
foreach net [$block getNets] {
  set changed [expr {![dict exists $pins_before [$net getName]]
    || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  if {!$changed} {
    foreach pin [$net getITerms] {
      if {[dict exists $moved [[$pin getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $moved] cells added, moved or beside those, $rerouted nets to route again"

# Route the changed nets and fill the rows again
global_route -end_incremental
detailed_route -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the patched database as the ECO variant's routed one
file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
