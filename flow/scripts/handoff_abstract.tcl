# Block abstract and pin list

proc progress {message} {
  puts "handoff abstract: $message"
  flush stdout
}

progress "reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# Find the reserved M7 tracks
# reserve_tracks.tcl leaves a full-height M7 obstruction on each of them.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
if {[llength $reserved] < 2} {
  error "no reserved M7 tracks in $::env(HANDOFF_DB)"
}
progress "[llength $reserved] reserved M7 tracks"

# Write the abstract
set abstract $::env(HANDOFF_LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract
set stream [open $abstract]
set text [read $stream]
close $stream
file delete $abstract

# Keep the block's M7 out of the reserved tracks
# The bloated abstract covers all of M7, which would close the tracks that the
# top routes its buses on. The block keeps the M7 between them, at the layer's
# spacing from each reserved track.
set spacing [$m7 getSpacing]
set rectangles {}
set left [$die xMin]
foreach track $reserved {
  lassign $track low high
  if {$low - $spacing > $left} {
    lappend rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($low - $spacing) / $dbu}] \
      [expr {double([$die yMax]) / $dbu}]]
  }
  set left [expr {$high + $spacing}]
}
if {$left < [$die xMax]} {
  lappend rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
    [expr {double([$die yMax]) / $dbu}]]
}
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "the abstract has no OBS section"
}
set head [string range $text 0 $start]
set obstructions [string range $text [expr {$start + 1}] end]
set pattern {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+}
if {[regsub $pattern $obstructions "\\1[join $rectangles \n]\n" obstructions] != 1} {
  error "the abstract has no M7 obstruction to replace"
}
progress "M7 obstruction in [llength $rectangles] pieces between the reserved tracks"

# Allow the copy mirrored about the x axis
if {[regsub {(\n  CLASS BLOCK ;\n)} $head "\\1  SYMMETRY X ;\n" head] != 1} {
  error "the abstract has no CLASS BLOCK line"
}
set stream [open $::env(HANDOFF_LEF) w]
puts $stream "# $::env(HANDOFF_HEADER)"
puts -nonewline $stream "$head$obstructions"
close $stream
progress "wrote $::env(HANDOFF_LEF)"

# Write the signal pins
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "[$bterm getName] is not at the die's edge"
  }
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  if {$bit < 0} {
    set base $name
  }
  lappend rows [list $base $bit [format "%s,%s,%s,%s,%.3f,%.3f" $name \
    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}
set stream [open $::env(HANDOFF_PINS) w]
puts $stream "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  puts $stream [lindex $row 2]
}
close $stream
progress "wrote [llength $rows] pins to $::env(HANDOFF_PINS)"
