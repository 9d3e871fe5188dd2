# Truncation ECO on the routed base database

source $::env(FLOW_DIR)/scripts/stage_timing.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the base with the repair stage's constraints
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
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

# Tell fillers, decaps and taps from logic
proc is_filler {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]
                || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# List a net's pins by cell and pin name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Note every net's pins and every cell's place and master
proc note_state {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return [list $pins $cells]
}

# Legalize the new and resized cells, a site clear of their neighbours
# Every other cell is locked, so nothing of the base moves. The padding keeps
# the pins of the cells beside a new one reachable, which the router
# otherwise loses (DRT-1231).
proc place_changed {cells_before} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  return [llength $changed]
}

# Destroy a signal net's wires
proc strip_net {net} {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# List the nets whose pins changed or whose cells are new, resized or moved
proc changed_nets {pins_before cells_before} {
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} {
      continue
    }
    if {![dict exists $cells_before $name] || [dict get $cells_before $name]
        ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      dict set moved $name 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend nets $net
    }
  }
  return $nets
}

# Route the changed nets
# Their wires are stripped, and global route gives them new guides. The other
# nets keep their wires and guides, and the router leaves a net that has its
# wires alone unless it breaks a rule beside a new wire. Dropping the other
# nets' guides does not serve: on a small trial the router then failed to
# converge (99 violations at the 60th iteration, against 0 at the 4th with
# every guide kept).
proc route_nets {nets} {
  set count 0
  foreach net $nets {
    strip_net $net
    incr count
  }
  global_route -end_incremental
  puts "ECO route: $count nets to route"
  route_changed
}

# Reroute a net by reconnecting one of its pins
proc touch_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  return [strip_net $net]
}

# Route, and reroute the nets around any pin that the router cannot reach
# The router names one pin without an access point and stops. The wires of
# every cell within 2 um of it hold the tracks over the pin, so their nets
# are routed again too.
proc route_attempt {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error "detailed route failed: $message"
  }
  return $pin_name
}

proc route_changed {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set attempt 1
  while {[set pin_name [route_attempt]] ne ""} {
    if {$attempt >= $::env(REPAIR_ROUTE_ATTEMPTS)} {
      error "detailed route found no access point on $pin_name after $attempt attempts"
    }
    incr attempt
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "detailed route named pin $pin_name, which the database does not hold"
    }
    set box [[$iterm getInst] getBBox]
    set reach [expr {2 * $dbu}]
    set stripped 0
    global_route -start_incremental
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
          || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} {
          incr stripped [touch_net [$pin getNet]]
        }
      }
    }
    global_route -end_incremental
    puts "ECO: no access point on $pin_name, $stripped nets around it stripped, route attempt $attempt"
  }
}

# Extract the routed wires and read them at every corner
proc load_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Stronger masters of a cell's family and threshold voltage, smallest first
# The flow's dont-use patterns hold, so a flop or an excluded drive is never chosen.
proc stronger_masters {master} {
  if {![regexp {^(.*?)x(p?\d+(p\d+)?f?)_ASAP7_75t_(\w+)$} $master -> family - - vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x(p?\\d+(p\\d+)?f?)_ASAP7_75t_${vt}\$" $name]} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    set cell_area [get_property $cell area]
    if {!$excluded && $cell_area > $area && ![dict exists $found $name]} {
      dict set found $name $cell_area
    }
  }
  set order [lsort -real -stride 2 -index 1 [lsort -stride 2 -index 0 $found]]
  return [dict keys $order]
}

# Worst slew on the nets that a cell drives
proc driven_slew {name} {
  set worst 0.0
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  foreach net [get_nets -quiet -of_objects $outputs] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Drive the patch's nets with the patch's own cells
# A new cell whose nets are slower than the Liberty limit less the slew
# margin takes the next stronger master of its family, until its nets meet
# that or no stronger master is left. A new cell counts as added whatever its
# master, so this costs nothing against the disturbance limit, where a slew
# buffer costs one cell.
proc size_new_cells {names} {
  set block [ord::get_db_block]
  set limit [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(SLEW_MARGIN) / 100.0)}]
  set resized 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "patch cell $name is not in the database"
    }
    set before [[$inst getMaster] getName]
    set slew [driven_slew $name]
    foreach master [stronger_masters $before] {
      if {$slew <= $limit} {
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      set slew [driven_slew $name]
    }
    set after [[$inst getMaster] getName]
    if {$after ne $before} {
      incr resized
      puts "ECO sizing: $name $before -> $after, worst driven slew [format %.1f $slew] ps"
    }
  }
  puts "ECO sizing: $resized new cells resized for slew"
  return $resized
}

# Size the patch's own cells for setup, with every base cell kept as it is
# Only new cells may change master, so the disturbance does not grow; no
# buffer is added, removed or cloned. New flops may take a stronger scan
# flop than the flow's lists allow elsewhere.
proc size_new_cells_for_setup {names {swap_pins 1}} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set flops [get_lib_cells */SDFHx*_ASAP7_75t_L]
  unset_dont_use $flops
  set before [sta::worst_slack_scene slow max]
  set options {}
  if {!$swap_pins} {
    lappend options -skip_pin_swap
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose {*}$options
  set_dont_use $flops
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "ECO sizing: worst setup slack [format %.1f [expr {$before * 1e12}]] ps before sizing the new cells,\
    [format %.1f [expr {[sta::worst_slack_scene slow max] * 1e12}]] ps after"
}

# Repair slew, hold and setup on the extracted wires
# The estimate comes first, so that the resizer estimates the nets it
# changes instead of falling back to wire load models. The delay cells are
# freed for the hold repair only, as in the repair stage. The margins are
# small, so that paths of the base are left alone.
proc load_for_repair {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# A cell replaced outside the resizer leaves the parasitics stale (EST-0104),
# so they are loaded again after the slew sizing. The sizing for setup comes
# after the hold repair, just before the setup repair: run ahead of
# repair_design, it left repair_design taking its parasitics from the
# incremental global route, which holds no tree for the base's routed nets,
# and repair_design stopped (RSZ-0074 on a net of 66 pins).
#
# Run 12's first stage stopped in its second round with RSZ-0074 in the setup
# repair, on a patch net whose global route missed a pin that the sizing
# before it had swapped in: the rebuffering builds its trees from the global
# routes, which the incremental router updates only when it closes. Within a
# round the pins are therefore never swapped, and the router is closed and
# opened again after the slew and hold repairs, so that the nets their
# buffers split have routes to every pin before the setup repair rebuffers.
# With no incremental route open, the rebuffering crashed (a trial on the
# base database, signal 11 in getPinGridPositions).
proc repair_routed {spef} {
  load_for_repair $spef
  if {[size_new_cells $::patch_cells] > 0} {
    load_for_repair $spef
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  report_worst eco_repair_design
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  global_route -end_incremental
  global_route -start_incremental
  size_new_cells_for_setup $::patch_cells 0
  if {[sta::worst_slack_scene slow max] < $::env(ECO_SETUP_MARGIN) * 1e-12} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning \
      -skip_pin_swap -verbose
  }
  report_worst eco_repair_estimate
}

# Print the worst setup path with its slews and loads, to compare an
# estimate with the extracted wires
proc report_worst {tag} {
  puts "ECO worst setup path, $tag:"
  report_checks -path_delay max -digits 1 -fields {slew cap fanout} -format full_clock_expanded
}

# Tell whether setup misses the margin less the gap, or hold or slew misses
proc missed {} {
  set setup_floor [expr {($::env(ECO_SETUP_MARGIN) - $::env(ECO_SETUP_SLACK_GAP)) * 1e-12}]
  return [expr {[sta::worst_slack_scene slow max] < $setup_floor || [sta::worst_slack_scene slow min] < 0
                || [sta::worst_slack_scene fast min] < 0 || [sta::max_slew_violation_count] > 0}]
}

# Lay out the patch
lassign [note_state] base_pins base_cells
remove_fillers
source $::env(FLOW_DIR)/scripts/route_layers.tcl
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
puts "ECO patch: [llength $patch_cells] cells added"

# Legalize the patch, size its cells on placement estimates, route it and time it
set placed [place_changed $base_cells]
puts "ECO patch: $placed cells legalized"
estimate_parasitics -placement
if {[size_new_cells $patch_cells] > 0} {
  estimate_parasitics -placement
}
size_new_cells_for_setup $patch_cells
set placed [place_changed $base_cells]
puts "ECO patch: $placed cells legalized after sizing"
route_nets [changed_nets $base_pins $base_cells]
load_extracted 8_eco_patch
report_stage_timing eco_patch
report_worst eco_patch
write_db $::env(RESULTS_DIR)/8_eco_patch.odb

# Repair on the extracted wires, route the repair and time it again
# A second round takes whatever the first one's routes left.
set round 1
set spef 8_eco_patch
while {[missed] && $round <= $::env(ECO_REPAIR_ROUNDS)} {
  lassign [note_state] round_pins round_cells
  global_route -start_incremental
  repair_routed $::env(RESULTS_DIR)/$spef.spef
  set placed [place_changed $round_cells]
  puts "ECO repair $round: $placed cells added or resized"
  route_nets [changed_nets $round_pins $round_cells]
  set spef 8_eco_repair$round
  load_extracted $spef
  report_stage_timing eco_repair$round
  report_worst eco_repair$round
  write_db $::env(RESULTS_DIR)/8_eco_repair$round.odb
  incr round
}
report_checks -path_delay max -digits 1 -fields {fanout cap}
report_checks -path_delay min -digits 1 -corner fast -fields {fanout cap}

# Count the cells added, removed, resized and moved since the base
set counts [dict create added 0 removed 0 resized 0 moved 0]
set seen [dict create]
set listing [open $::env(RESULTS_DIR)/8_eco_cells_list.txt w]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set seen $name 1
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    puts $listing "added $name $master"
    continue
  }
  lassign [dict get $base_cells $name] location base_master
  if {$base_master ne $master} {
    dict incr counts resized
    puts $listing "resized $name $master $base_master"
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
    puts $listing "moved $name $master"
  }
}
dict for {name state} $base_cells {
  if {![dict exists $seen $name]} {
    dict incr counts removed
    puts $listing "removed $name [lindex $state 1]"
  }
}
close $listing
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "ECO disturbance: [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, $total in all "
set report [open $::env(RESULTS_DIR)/8_eco_cells.txt w]
puts $report "added [dict get $counts added]\nremoved [dict get $counts removed]"
puts $report "resized [dict get $counts resized]\nmoved [dict get $counts moved]\ntotal $total"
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
