# Repair on the routed database

source $::env(FLOW_DIR)/scripts/stage_timing.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the routed design with its extracted parasitics at both corners
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing repair_start
set block [ord::get_db_block]
set db [ord::get_db]

# Balance aclk against clk on the extracted wires
# The aclk delay chain is sized on estimated wires at the clock tree and
# comes out late once routed. Each chain buffer swapped from LVT to SLVT
# takes a few ps off aclk without moving a pin, so no wire changes.
proc clock_imbalance {} {
  set worst 0.0
  set figures {}
  foreach corner {slow fast} {
    set difference [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}]
    lappend figures [format "%s %.1f ps" $corner $difference]
    set worst [expr {max($worst, abs($difference))}]
  }
  return [list $worst [join $figures ", "]]
}
lassign [clock_imbalance] imbalance figures
puts "clk minus aclk mean arrival before trim: $figures"
set swapped 0
set chain {}
foreach inst [get_cells clkbuf_aclk_delay_*] {
  lappend chain [get_full_name $inst]
}
foreach name [lsort -dictionary $chain] {
  set cell [$block findInst $name]
  set master [[$cell getMaster] getName]
  if {![regsub {_L$} $master {_SL} faster]} {
    continue
  }
  $cell swapMaster [$db findMaster $faster]
  lassign [clock_imbalance] trial trial_figures
  if {$trial >= $imbalance} {
    $cell swapMaster [$db findMaster $master]
    break
  }
  set imbalance $trial
  set figures $trial_figures
  incr swapped
}
puts "clk minus aclk mean arrival after $swapped chain buffers to SLVT: $figures"

# Note each net's pins and each cell's place and master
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
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Take the fillers out and track the routing changes
remove_fillers
source $::env(FLOW_DIR)/scripts/route_layers.tcl
global_route -start_incremental

# Buffer the clock pins whose slew breaks the clock pin limit
# Leaf buffers that drive registers 50 to 150 um away, and the lockup latch
# clocked from a distant leaf, slewed to 70 to 110 ps at TT against 60. The
# slew is mostly wire, so SS reads about 10% above TT. The slow pins of each
# net get one buffer at their centroid, driven from that net, so that they
# keep one arrival.
set dbu [$block getDbUnitsPerMicron]
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $::env(REPAIR_CLOCK_SLEW)} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $pin
  }
}

# Buffer the other clock net inputs whose slew nears their Liberty limit
# In run 18 a buffer west of the plane-buffer SRAM columns drove 16 leaf
# buffers and 4 memory buffers east of them over 300 um of wire, and their
# inputs slewed to 390 ps at every corner, over the Liberty limit of 320 ps
# that repair_design does not apply to clock nets. Inputs of clock buffers
# and clock gates over REPAIR_CLOCK_TREE_SLEW ps at SS (the limit less the
# flow's slew margin, rounded down) get a buffer at their centroid in the
# same way.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $register_clock_pins $name]} {
      continue
    }
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(REPAIR_CLOCK_TREE_SLEW)} {
      dict lappend slow_pins [$net getName] $pin
    }
  }
}
set clock_buffers 0
dict for {net_name pins} $slow_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
    -buffer_name clkbuf_repair_$clock_buffers -net_name clknet_repair_$clock_buffers
  puts "Clock net $net_name: $count pins over their slew limit at SS, buffered"
  incr clock_buffers
}

# Move the buffers of setup-critical input ports beside their pins
# The placer sets each input buffer near its loads, which leaves the port's
# own wire to the SDC's outside driver. In run 18, out_ready's buffer stood
# 107 um from the nearest free row to its pin, and its port path, which ends
# at the output stage's clock gate, missed setup by 19 ps at global route
# with 81 ps in that wire. Each input buffer whose port path has less than
# REPAIR_PORT_SLACK ps of setup slack at SS is moved to the row edge nearest
# its pin, 2 um clear of the macros. The buffer is legalized with the new
# cells, and its nets are routed again; the next pass times their new wires.
proc port_buffer_moves {threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set gap [expr {2 * $dbu}]
  set moves {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set path [find_timing_paths -from $port -path_delay max]
    if {$path eq ""} {
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    if {$slack >= $threshold} {
      continue
    }
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - $height))}]
    # Step away from the pin's own die edge until no macro is in the way
    set edges [dict create east [expr {[$die xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$die xMin]}] \
      north [expr {[$die yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$die yMin]}]]
    set edge east
    dict for {side distance} $edges {
      if {$distance < [dict get $edges $edge]} {
        set edge $side
      }
    }
    set stepped 1
    while {$stepped} {
      set stepped 0
      foreach box $macros {
        if {$x + $width + $gap > [$box xMin] && $x - $gap < [$box xMax]
            && $y + $height + $gap > [$box yMin] && $y - $gap < [$box yMax]} {
          switch $edge {
            east {set x [expr {[$box xMin] - $gap - $width}]}
            west {set x [expr {[$box xMax] + $gap}]}
            north {set y [expr {[$box yMin] - $gap - $height}]}
            south {set y [expr {[$box yMax] + $gap}]}
          }
          set stepped 1
        }
      }
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
    lappend moves [list $name $buffer $slack $x $y $distance]
  }
  return $moves
}
set port_buffers_moved {}
foreach move [port_buffer_moves $::env(REPAIR_PORT_SLACK)] {
  lassign $move port buffer slack x y distance
  # A buffer already beside its pin stays, so a second pass leaves it
  if {$distance < 10.0} {
    puts [format "Port %s: setup %.1f ps at SS, buffer %s already %.1f um from its place" \
      $port $slack [$buffer getName] $distance]
    continue
  }
  $buffer setLocation $x $y
  lappend port_buffers_moved [$buffer getName]
  puts [format "Port %s: setup %.1f ps at SS, buffer %s moved %.1f um to (%.2f, %.2f)" \
    $port $slack [$buffer getName] $distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repair slew, hold and setup
# The delay cells are freed for the hold repair only, as after the tree.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
if {[sta::worst_slack_scene slow max] < 0} {
  repair_timing -setup -verbose
}

# Find the new and resized cells
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
foreach name $port_buffers_moved {
  dict set changed_cells $name 1
}

# Legalize only those and the moved port buffers, a site clear of their neighbours
# Unmoved pins beside a new cell lost their access points and stopped the
# router with DRT-1231. The other cells are locked, and the padding keeps a
# free site between each new cell and the cells around it.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name flag} $changed_cells {
  dpl::set_padding_inst [$block findInst $name] 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name flag} $changed_cells {
  dpl::set_padding_inst [$block findInst $name] 0 0
}
puts "Repair: [dict size $changed_cells] cells added or resized"

# Strip the wires of every net whose pins changed or whose cells changed or moved
set moved $changed_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
proc strip_net {net} {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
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
  if {$changed} {
    incr rerouted [strip_net $net]
  }
}
puts "Repair: [dict size $moved] cells added, resized or moved, $rerouted nets to route again"
global_route -end_incremental

# Route, and strip the nets around any pin the router cannot reach
# The router names one pin without an access point and stops. The nets of
# every cell within 2 um of it are stripped, since their wires hold the
# tracks over the pin, and the route runs again. After the last such attempt
# every signal wire is stripped and the whole block is routed again on the
# same placement, which the first full route already completed.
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
set attempt 1
while {[set pin_name [route_attempt]] ne ""} {
  if {$attempt >= $::env(REPAIR_ROUTE_ATTEMPTS)} {
    global_route -start_incremental
    set stripped 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        incr stripped [strip_net $net]
      }
    }
    global_route -end_incremental
    puts "Repair: no access point on $pin_name after $attempt attempts, all $stripped routed nets stripped"
    if {[set pin_name [route_attempt]] ne ""} {
      error "detailed route of the whole block found no access point on $pin_name"
    }
    break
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
        incr stripped [strip_net [$pin getNet]]
      }
    }
  }
  global_route -end_incremental
  puts "Repair: no access point on $pin_name, $stripped nets around it stripped, route attempt $attempt"
}

# Fill the rows again and save as the repair variant's routed database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
file mkdir $::env(REPAIR_RESULTS_DIR)
write_db $::env(REPAIR_RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(REPAIR_RESULTS_DIR)/5_route.sdc
