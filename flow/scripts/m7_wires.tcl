# Block wires on M7

puts "Reading $::env(M7_ODB)"
read_db $::env(M7_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

proc via_touches {via layer} {
  return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
}

# Count routed segments and vias of the regular wires
# A point after the first of a path closes a segment on the decoder's layer,
# and a patch counts as a segment.
set counts [dict create]
set layer_segments [dict create]
set offenders {}
set m7_boxes {}
set decoder [odb::dbWireDecoder]
puts "Decoding the wires of [llength [$block getNets]] nets"
foreach net [$block getNets] {
  set type [$net getSigType]
  dict incr counts "$type nets"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set started 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set started 0
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      if {$started || $opcode == $odb::dbWireDecoder_RECT} {
        set layer [$decoder getLayer]
        dict incr layer_segments "$type [$layer getName]"
        if {$layer eq $m7} {
          dict incr counts "$type wires"
          lappend offenders [$net getName]
        }
      }
      set started 1
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[via_touches $via $m7]} {
        dict incr counts "$type vias"
        lappend offenders [$net getName]
      }
      set started 1
    } else {
      set started 1
    }
  }
}

# Count the special wires and vias
puts "Reading the special wires and pins"
foreach net [$block getNets] {
  set type [$net getSigType]
  set supply [expr {$type in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[via_touches $via $m7]} {
          dict incr counts "$type vias"
          if {!$supply} {
            lappend offenders [$net getName]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        dict incr counts "$type wires"
        if {!$supply} {
          lappend offenders [$net getName]
        }
        lappend m7_boxes [list [$net getName] [$box xMin] [$box xMax]]
      }
    }
  }
}

# Count the pins
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        dict incr counts "$type pins"
        if {$type ni {POWER GROUND}} {
          lappend offenders [$bterm getName]
        }
        lappend m7_boxes [list [$bterm getName] [$box xMin] [$box xMax]]
      }
    }
  }
}

# Find supply shapes and pins on the reserved tracks
# Track 0 of every three is the top's, as in reserve_tracks.tcl.
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set first [lindex $tracks 0]
set pitch [expr {3 * ([lindex $tracks 1] - $first)}]
set reserved_count [expr {([llength $tracks] + 2) / 3}]
set reserved_hits {}
foreach entry $m7_boxes {
  lassign $entry name left right
  set track [expr {$first + (int(floor(double($left - $half_width - $first) / $pitch)) + 1) * $pitch}]
  if {$track - $half_width < $right} {
    lappend reserved_hits "$name at x [expr {double($left) / $dbu}] um"
  }
}

# Report per net type
set line "%-8s %7s %10s %10s %8s"
puts [format $line "Net type" Nets "M7 wires" "M7 vias" "M7 pins"]
set failures 0
foreach type {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG POWER GROUND} {
  if {![dict exists $counts "$type nets"]} {
    continue
  }
  set row {}
  foreach kind {nets wires vias pins} {
    lappend row [expr {[dict exists $counts "$type $kind"] ? [dict get $counts "$type $kind"] : 0}]
  }
  puts [format $line $type {*}$row]
  if {$type ni {POWER GROUND}} {
    incr failures [expr {[lindex $row 1] + [lindex $row 2] + [lindex $row 3]}]
  }
}

puts "Routed segments per layer, signal and clock nets:"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || ![string match M* $name]} {
    continue
  }
  set segments 0
  foreach type {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG} {
    if {[dict exists $layer_segments "$type $name"]} {
      incr segments [dict get $layer_segments "$type $name"]
    }
  }
  puts [format "  %-4s %8d" $name $segments]
}
puts "Reserved M7 tracks: $reserved_count, block shapes on them: [llength $reserved_hits]"

# Fail on any signal shape on M7 or any shape on a reserved track
foreach name [lrange [lsort -unique $offenders] 0 9] {
  puts "On M7: $name"
}
foreach hit [lrange $reserved_hits 0 9] {
  puts "On a reserved track: $hit"
}
if {$failures > 0 || [llength $reserved_hits] > 0} {
  utl::error FLW 940 "$failures signal and clock shapes touch M7, [llength $reserved_hits] shapes on reserved tracks."
}
puts "PASS  no signal or clock shape touches M7"
