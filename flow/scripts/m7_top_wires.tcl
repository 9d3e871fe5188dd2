# Top-level wires on the reserved M7 tracks

read_db $::env(M7_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]

# Draw a minimum-width wire across the die on every third track
# Each wire is a net of its own, as a bus bit of the top would be. A net
# without a terminal gets an empty connection list in the SPEF, which the
# timer rejects, so each wire gets an input pin at its south end. The path
# extends half a width past its end points, so they stay that far inside.
set encoder [odb::dbWireEncoder]
set index 0
set drawn 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    set net [odb::dbNet_create $block top_m7_$drawn]
    $net setSigType SIGNAL
    set bterm [odb::dbBTerm_create $net top_m7_$drawn]
    $bterm setIoType INPUT
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [expr {[$die yMin] + 2 * $half_width}]
    $pin setPlacementStatus FIRM
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [expr {[$die yMin] + $half_width}]
    $encoder addBTerm $bterm
    $encoder addPoint $x [expr {[$die yMax] - $half_width}]
    $encoder end
    incr drawn
  }
  incr index
}
puts "Top wires on M7: $drawn of $index tracks, [expr {double([$die dy]) / $dbu}] um long"

write_db $::env(M7_OUT)
