# Floorplan and scan check

# Check the placed design, or the database named by CHECK_ODB
set placed_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set placed_file $::env(CHECK_ODB)
}
puts "Checking $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set passed 0
set failed 0

# Record one check's result
proc result {name errors {detail ""}} {
  if {[llength $errors] == 0} {
    puts "PASS  $name $detail"
    incr ::passed
  } else {
    puts "FAIL  $name"
    foreach error [lrange $errors 0 9] {
      puts "        $error"
    }
    if {[llength $errors] > 10} {
      puts "        and [expr {[llength $errors] - 10}] more"
    }
    incr ::failed
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_memory {inst} {
  return [string match fakeram_* [[$inst getMaster] getName]]
}

# Utilization of the scan netlist
# The floorplan database holds the netlist right after the scan swap,
# before taps and placement buffers.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set cell_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set errors {}
if {abs($utilization - $::env(UTILIZATION_PERCENT)) > 2.0} {
  lappend errors [format "%.1f%% against %s%% +-2" $utilization $::env(UTILIZATION_PERCENT)]
}
result utilization $errors [format "(%.1f%%)" $utilization]

# Core aspect ratio
set ratio [expr {double([$core dx]) / [$core dy]}]
set errors {}
if {abs($ratio - 1.5) > 0.02} {
  lappend errors [format "width to height %.3f against 1.5" $ratio]
}
result aspect_ratio $errors [format "(%.3f)" $ratio]

# Memories: orientation, inside the core, on the grid, no overlap
set memories {}
foreach inst [$block getInsts] {
  if {[is_memory $inst]} {
    lappend memories $inst
  }
}
set grid [$tech getManufacturingGrid]
set errors {}
foreach inst $memories {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend errors "[$inst getName] is [$inst getOrient], not R0 or MY"
  }
  if {![$inst isFixed]} {
    lappend errors "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "[$inst getName] leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend errors "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $memories {
  foreach second $memories {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend errors "[$first getName] overlaps [$second getName]"
    }
  }
}
result macro_placement $errors "([llength $memories] memories)"

# Columns from west to east against the floorplan table
# Memories are grouped into columns by their left edge, and each column's
# pin edge and stack must match its group.
set columns [dict create]
foreach inst $memories {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_edges [lsort -integer [dict keys $columns]]
set errors {}
set lanes 0
foreach inst $memories {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr lanes
  }
}
if {$lanes > 12 && $lanes <= 14} {
  set expected {W1 east W2 west W3 east E4 east E3 west E2 east E1 west}
} else {
  set expected {W1 east W2 west W3 east E3 west E2 east E1 west}
}
if {[llength $column_edges] != [llength $expected] / 2} {
  lappend errors "[llength $column_edges] memory columns, expected [expr {[llength $expected] / 2}]"
} else {
  set index 0
  foreach {group facing} $expected {
    set column [dict get $columns [lindex $column_edges $index]]
    set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
    set height 0
    foreach inst $column {
      if {[$inst getOrient] ne $orientation} {
        lappend errors "$group: [$inst getName] has its pins [expr {$facing eq "east" ? "west" : "east"}]"
      }
      incr height [[$inst getBBox] getDY]
    }
    if {[string match E* $group] && [llength $column] > 4} {
      lappend errors "$group holds [llength $column] plane buffers, more than 4"
    }
    if {$height > [$core dy]} {
      lappend errors "$group stack is taller than the core"
    }
    incr index
  }
  set west [lindex [dict get $columns [lindex $column_edges 0]] 0]
  if {[[$west getBBox] xMin] != [$core xMin]} {
    lappend errors "W1 is not against the west core edge"
  }
  set east [lindex [dict get $columns [lindex $column_edges end]] 0]
  if {[$core xMax] - [[$east getBBox] xMax] > [[[lindex [$block getRows] 0] getSite] getWidth]} {
    lappend errors "E1 is not against the east core edge"
  }
}
result macro_columns $errors "([llength $column_edges] columns, $lanes plane buffers)"

# Keep-outs: no rows under the memories' halos, slivers blocked
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set errors {}
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100} {
    lappend blocked [$blockage getBBox]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $memories {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo_x && [$macro xMin] - $halo_x < [$box xMax]
        && [$box yMin] < [$macro yMax] + $halo_y && [$macro yMin] - $halo_y < [$box yMax]} {
      lappend errors "row [$row getName] enters the halo of [$inst getName]"
    }
  }
  if {[$box dx] < $::env(SLIVER_LIMIT) * $dbu} {
    set covered 0
    foreach blockage $blocked {
      if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax]
          && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend errors "row [$row getName] is a [format %.2f [microns [$box dx]]] um sliver without a blockage"
    }
  }
}
result keep_outs $errors

# Pin sides
set errors {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match in_* $name]} {
    set side west
  } elseif {[string match out_* $name]} {
    set side east
  } else {
    set side south
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend errors "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west {set on_side [expr {[$box xMin] == [$die xMin]}]}
        east {set on_side [expr {[$box xMax] == [$die xMax]}]}
        south {set on_side [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on_side} {
        lappend errors "$name is not on the $side edge"
      }
      if {$side in {west east} && $layer ne "M6"} {
        lappend errors "$name is on $layer, not M6"
      }
    }
  }
  incr pin_count
}
result pin_sides $errors "($pin_count ports)"

# Reserved M7 tracks: obstructed across the die, free of the block's shapes
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    lappend reserved $x
  }
  incr index
}
set obstructed [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set errors {}
foreach x $reserved {
  if {![dict exists $obstructed $x]} {
    lappend errors "reserved track at [microns $x] um has no obstruction"
  }
}
set first [lindex $reserved 0]
set pitch [expr {[lindex $reserved 1] - $first}]
set shapes 0
foreach net [$block getNets] {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach pair $boxes {
    lassign $pair left right
    incr shapes
    set track [expr {$first + (int(floor(double($left - $half_width - $first) / $pitch)) + 1) * $pitch}]
    if {$track - $half_width < $right} {
      lappend errors "[$net getName] M7 shape at [microns $left] um covers the reserved track at [microns $track] um"
    }
  }
}
result reserved_tracks $errors "([llength $reserved] tracks, $shapes block M7 shapes clear)"

# Routing layers: signals from M2 to M7, pins no higher
set errors {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend errors "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > 7} {
        lappend errors "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
result routing_layers $errors "($::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER))"

# Scan flops: every flop but the synchronizers, scan enable connected
# The only latches are the chains' lockup latches.
set errors {}
set scan_count 0
set plain_count 0
set lockup_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set synchronizer [expr {[lsearch -exact $::env(SYNCHRONIZERS) [lindex [split [$inst getName] .] 0]] >= 0}]
  if {[string match scan_lockup_* [$inst getName]]} {
    if {![string match DLL* $master]} {
      lappend errors "[$inst getName] ($master) is not a low-transparent latch"
    }
    incr lockup_count
  } elseif {[string match SDF* $master]} {
    if {$synchronizer} {
      lappend errors "[$inst getName] is a synchronizer stage with a scan flop"
    }
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend errors "[$inst getName] has no scan enable"
    }
    incr scan_count
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    if {!$synchronizer} {
      lappend errors "[$inst getName] ($master) is not a scan flop"
    }
    incr plain_count
  }
}
result scan_flops $errors "($scan_count scan flops, $plain_count synchronizer stages, $lockup_count lockup latches)"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  utl::error FLW 930 "Floorplan check failed."
}
