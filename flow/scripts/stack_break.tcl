# Memory stacks on a broken floorplan

read_db $::env(STACK_ODB)
set block [ord::get_db_block]

# Make the core again at another height, same width and margin
proc reshape_core {height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {ceil($height / ([$site getHeight] / double($dbu))) * [$site getHeight] / double($dbu)}]
  initialize_floorplan \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
    -site [$site getName]
  puts [format "Core reshaped to %.2f x %.2f um" $width $height]
}

switch $::env(STACK_CASE) {
  intact {
    puts "Floorplan left as built"
  }
  three_high {
    # Leave room for three plane buffers a column, but not four
    reshape_core 150.0
  }
  below_bank {
    reshape_core 80.0
  }
  seventeen_lanes {
    set master [[ord::get_db] findMaster fakeram_256x64]
    foreach lane {14 15 16} {
      odb::dbInst_create $block $master "gen_lane\\\[$lane\\\].u_plane_lane.buffer.memory"
    }
    puts "Plane buffers added for lanes 14 to 16"
  }
  default {
    error "unknown case $::env(STACK_CASE)"
  }
}

source $::env(FLOW_DIR)/scripts/macro_place.tcl
puts "Memory columns placed"
