# Utilization dump

# Read the database
puts "progress: reading $::env(UTIL_DB)"
flush stdout
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(UTIL_OUTPUT) w]

# Write the die and core outlines
proc outline {name box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $::output [format "%s %.4f %.4f %.4f %.4f" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
outline die [$block getDieArea]
outline core [$block getCoreArea]

# Count the instances by master
puts "progress: counting [llength [$block getInsts]] instances"
flush stdout
set counts [dict create]
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
  if {[$inst isPlaced]} { incr placed } else { incr unplaced }
}
# Write each master's area
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $output [format "master %s %s %d %.6f" $name [$master getType] $count $area]
}
puts $output "placed $placed $unplaced"
puts $output "end"
close $output
puts "progress: done"
