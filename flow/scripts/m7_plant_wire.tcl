# Signal wire planted on M7

read_db $::env(M7_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

# Pick the first routed signal net on a cell
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 0} {
    break
  }
}

# Append a cut from M6 and an M7 segment over its first cell
set box [[[lindex [$net getITerms] 0] getInst] getBBox]
set tracks [[$block findTrackGrid $m7] getGridX]
set x [lindex $tracks [lsearch -bisect -integer $tracks [$box xMin]]]
set top [expr {max([$box yMax], [$box yMin] + 2000)}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m6 ROUTED
$encoder addPoint $x [$box yMin]
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint $x $top
$encoder end
puts "Planted a cut from M6 and an M7 wire on [$net getName] at x [expr {double($x) / $dbu}] um"

write_db $::env(M7_OUT)
