# Procedures of the truncation ECO stage (eco_stage.tcl)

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

# Count the cells added, removed, resized and moved since the base, and list them
proc count_disturbance {base_cells listing_file label} {
  set block [ord::get_db_block]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set seen [dict create]
  set listing [open $listing_file w]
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
  dict set counts total $total
  puts "ECO disturbance$label: [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved, $total in all,\
    margin [expr {$::env(ECO_CELL_LIMIT) - $total}]"
  return $counts
}

# Stop ahead of the next route when the disturbance exceeds the limit
# The cells of this count are listed in 8_eco_routeN_cells_list.txt.
proc check_disturbance {base_cells} {
  set route [expr {$::route_count + 1}]
  set counts [count_disturbance $base_cells $::env(RESULTS_DIR)/8_eco_route${route}_cells_list.txt \
    " before route $route"]
  if {[dict get $counts total] > $::env(ECO_CELL_LIMIT)} {
    error "ECO disturbance of [dict get $counts total] cells exceeds ECO_CELL_LIMIT\
      ($::env(ECO_CELL_LIMIT)), stopped before route $route"
  }
}

# Destroy a signal net's wires
proc strip_net {net} {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# List the cells that are new, resized or moved
proc changed_cells {cells_before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name]
        ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# List the nets whose pins changed or whose cells are new, resized or moved
proc changed_nets {pins_before cells_before} {
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst [changed_cells $cells_before] {
    dict set moved [$inst getName] 1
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

# Name the pins of a standard cell master that have a shape above M1
proc barred_pins {master} {
  set names {}
  if {![$master isCore]} {
    return $names
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
          lappend names [$mterm getName]
          break
        }
      }
    }
  }
  return [lsort -unique $names]
}

# List the signal nets on the M2 pins of unchanged cells within reach of a
# new, resized or moved cell, leaving out the nets given
# A base wire can meet such a pin at the far end of its bar from every access
# point (DRT-1231, see route_in_process). Pins on M1 alone are left out, and
# so are clock nets, so that the tree keeps the wires it was balanced on.
proc nets_beside {cells_before skip reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]

  # Bin the changed cells' boxes, grown by the reach
  set changed [dict create]
  set bins [dict create]
  foreach inst [changed_cells $cells_before] {
    dict set changed [$inst getName] 1
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $grown x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $i,$j $grown
      }
    }
  }

  # Test the M2 pins of every unchanged cell that meets a grown box
  set skipped [dict create]
  foreach net $skip {
    dict set skipped [$net getName] 1
  }
  set bars [dict create]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [is_filler $inst]} {
      continue
    }
    set master [$inst getMaster]
    if {![dict exists $bars [$master getName]]} {
      dict set bars [$master getName] [barred_pins $master]
    }
    set pins [dict get $bars [$master getName]]
    if {$pins eq {}} {
      continue
    }
    set box [$inst getBBox]
    set near {}
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        if {[dict exists $bins $i,$j]} {
          foreach grown [dict get $bins $i,$j] {
            lassign $grown x0 y0 x1 y1
            if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
              lappend near $grown
            }
          }
        }
      }
    }
    if {$near eq {}} {
      continue
    }
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$net getName]
      if {[dict exists $skipped $name] || [dict exists $found $name]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach grown $near {
        lassign $grown x0 y0 x1 y1
        if {$x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin]} {
          dict set found $name $net
          break
        }
      }
    }
  }
  return [dict values $found]
}

# Route the changed nets and the nets beside the changed cells
# Their wires are stripped, and global route gives them new guides. The other
# nets keep their wires and guides, and the router leaves a net that has its
# wires alone unless it breaks a rule beside a new wire. Dropping the other
# nets' guides does not serve: on a small trial the router then failed to
# converge (99 violations at the 60th iteration, against 0 at the 4th with
# every guide kept).
proc route_nets {nets cells_before} {
  set count 0
  foreach net $nets {
    strip_net $net
    incr count
  }
  set beside 0
  foreach net [nets_beside $cells_before $nets $::env(ECO_STRIP_REACH)] {
    incr beside [touch_net $net]
  }
  global_route -end_incremental
  puts "ECO route: $beside nets of unchanged cells within $::env(ECO_STRIP_REACH) um of a changed cell stripped"
  puts "ECO route: [expr {$count + $beside}] nets to route"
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
# Each detailed route runs in an OpenROAD process of its own, on the
# database as this session last wrote it, and this session then takes the
# routed wires of every net from the database that process wrote.
#
# The router stops with DRT-1231 when a search-and-repair worker rips up a
# net whose wire meets a pin at a point of the pin's shape (the M2 bar of a
# scan flop's SE, D or SI pin, up to 1 um long) while every access point of
# that pin lies outside the worker. Run 15's stage met this on
# u_stream_concat.tag2_header[0]/SE, whose base wire ends on the far end of
# the pin's M2 bar, in the third iteration of its first patch route. A
# detailed route that stopped leaves the router's own copy of the design
# holding the wires of the iterations it finished, which it never wrote to
# the database, and a second detailed_route in the same session starts from
# that copy: run 15's second attempt began with 21,991 violations and rerouted
# the whole die. Here the session that stopped is thrown away, and the next
# attempt starts from this session's database, in which the nets of every
# cell within 2 um of the named pin are stripped and given new guides.
proc route_in_process {name} {
  set odb $::env(RESULTS_DIR)/$name.odb
  set routed $::env(RESULTS_DIR)/${name}_routed.odb
  set log $::env(LOG_DIR)/$name.log
  write_db $odb
  file delete -force $routed
  set script $::env(RESULTS_DIR)/$name.route.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "source $::env(FLOW_DIR)/scripts/route_layers.tcl"
  puts $file "detailed_route -verbose 1"
  puts $file "write_db $routed"
  close $file
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >& $log} message]
  set file [open $log]
  set output [read $file]
  close $file
  foreach line [split $output "\n"] {
    if {[regexp {Number of violations|Number of guides|Total wire length =|DRT-1231} $line]} {
      puts "  $name: $line"
    }
  }
  if {[regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    return $pin_name
  }
  if {$failed || ![file exists $routed]} {
    error "detailed route of $odb failed without writing $routed (see $log): $message"
  }
  take_wires $routed
  return ""
}

# Take every signal net's wire from a routed database of the same design
# The wires are appended whole, with the router's patches, and each net is
# checked to hold the same wire length and shape count as in the file.
proc take_wires {routed} {
  set block [ord::get_db_block]
  set db [odb::dbDatabase_create]
  odb::read_db $db $routed
  set source [[$db getChip] getBlock]
  set taken 0
  set signal_nets {}
  foreach database [list $block $source] {
    set count 0
    foreach net [$database getNets] {
      if {![$net isSpecial]} {
        incr count
      }
    }
    lappend signal_nets $count
  }
  if {[lindex $signal_nets 0] != [lindex $signal_nets 1]} {
    error "routed database $routed holds [lindex $signal_nets 1] signal nets, this session [lindex $signal_nets 0]"
  }
  foreach other [$source getNets] {
    if {[$other isSpecial]} {
      continue
    }
    set net [$block findNet [$other getName]]
    if {$net eq "NULL"} {
      error "routed database $routed holds net [$other getName], which this session does not"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [$other getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $net]
    $copy append $wire
    if {[$copy length] != [$wire length] || [$copy count] != [$wire count]} {
      error "net [$net getName]: the wire taken from $routed differs from its source"
    }
    incr taken
  }
  odb::dbDatabase_destroy $db
  puts "ECO route: wires of $taken nets taken from $routed"
}

proc route_changed {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  incr ::route_count
  set attempt 1
  while {[set pin_name [route_in_process 8_eco_route${::route_count}_$attempt]] ne ""} {
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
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
set ::route_count 0

# Save the routed database, extract its wires in a process of its own and
# read them at every corner
# OpenRCX orders each net's wires before it extracts them, and writes the
# ordered wires back without the router's patches: run 12's ECO database
# had none of the base's 90,418 patch shapes, and sign-off found 22,794 M2
# Min_Area markers and 25,240 V1.M2.EN.2 errors on it. The stage therefore
# writes its database first and extracts from that file in a separate
# process, so that the database it goes on with keeps the router's wires.
proc load_extracted {name} {
  set odb $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $odb
  file delete -force $spef
  set script $::env(RESULTS_DIR)/$name.extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/8_eco_$name.extract.log
  if {![file exists $spef]} {
    error "extraction of $odb wrote no $spef (see $::env(LOG_DIR)/8_eco_$name.extract.log)"
  }
  reload_spef $spef
}

# Read a SPEF at every corner
proc reload_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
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
  reload_spef $spef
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
#
# A round repairs hold and setup only where the routed timing misses them
# (parts, from missed_parts). In run 19 the patch's first round met setup
# and hold, and one net missed its slew limit; the second round's hold
# repair, with its margin, then added 12 hold buffers and its setup passes
# 7 more cells, and the disturbance reached 417 before route 3.
proc repair_routed {spef parts} {
  load_for_repair $spef
  if {[size_new_cells $::patch_cells] > 0} {
    load_for_repair $spef
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  report_worst eco_repair_design
  if {[dict get $parts hold]} {
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  }
  global_route -end_incremental
  global_route -start_incremental
  if {[dict get $parts setup]} {
    size_new_cells_for_setup $::patch_cells 0
    repair_setup_passes $spef
  }
}

# Repair setup in passes, each on the extracted wires of the nets that the
# last one left
# The resizer estimates the nets of every cell that it resizes from
# placement again, and drops their extracted wires. On the decoders' long
# nets (17 to 25 fF extracted) that estimate is light: in run 12 each round
# ended 48 to 78 ps better in its estimate than on its routed wires, and in
# round 3 one threshold-voltage swap read as 57 ps. Each pass therefore
# reads the SPEF again, which gives back the extracted wires of every net
# that still has the same driver and loads, and repairs only while the
# slack so read misses the margin. A net that a buffer split keeps its
# whole extracted tree on the driver's side, which errs on the slow side.
# The incremental route is closed and opened again between passes, as after
# the hold repair, so that the rebuffering finds a route for every pin.
proc repair_setup_passes {spef} {
  set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
  for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
    if {$pass > 1} {
      # Routes for the nets that the last pass's buffers split (RSZ-0074)
      global_route -end_incremental
      global_route -start_incremental
    }
    reload_spef $spef
    set slack [sta::worst_slack_scene slow max]
    puts "ECO setup pass $pass: worst setup slack [format %.1f [expr {$slack * 1e12}]] ps with the SPEF read again"
    if {$slack >= $margin} {
      break
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning \
      -skip_pin_swap -verbose
    puts "ECO setup pass $pass: worst setup slack [format %.1f [expr {[sta::worst_slack_scene slow max] * 1e12}]] ps\
      in the resizer's estimate"
  }
  reload_spef $spef
  report_worst eco_repair_estimate
}

# Print the worst setup path at the slow corner with its slews and loads, to
# compare an estimate with the extracted wires
proc report_worst {tag} {
  puts "ECO worst setup path, $tag:"
  report_checks -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 -fields {slew cap fanout} -format full_clock_expanded
}

# Tell which of setup (under the margin less the gap), hold and slew miss
proc missed_parts {} {
  set setup_floor [expr {($::env(ECO_SETUP_MARGIN) - $::env(ECO_SETUP_SLACK_GAP)) * 1e-12}]
  return [dict create setup [expr {[sta::worst_slack_scene slow max] < $setup_floor}] \
    hold [expr {[sta::worst_slack_scene slow min] < 0 || [sta::worst_slack_scene fast min] < 0}] \
    slew [expr {[sta::max_slew_violation_count] > 0}]]
}

# Tell whether any of them misses
proc missed {} {
  set parts [missed_parts]
  puts "ECO misses: setup [dict get $parts setup], hold [dict get $parts hold], slew [dict get $parts slew]"
  return [expr {[dict get $parts setup] || [dict get $parts hold] || [dict get $parts slew]}]
}
