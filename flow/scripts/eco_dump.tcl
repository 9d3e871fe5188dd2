# Netlist and placement dump for the ECO patch

read_db $::env(ECO_DUMP_DB)
set block [ord::get_db_block]
set dump [open $::env(ECO_DUMP_FILE) w]

# Write the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}

# Write each net's signal type
foreach net [$block getNets] {
  puts $dump [list net [$net getName] [$net getSigType]]
}

# Write every logic cell with its place and pins
# Taps, fillers and decaps carry no signal and are left out.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $dump [list cell [$inst getName] [$master getName] $type $x $y [$inst getPlacementStatus] \
    [$master getWidth] [$master getHeight]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $dump [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]]
    }
  }
  incr count
}
close $dump
puts "Dumped $count cells of [$block getName] to $::env(ECO_DUMP_FILE)"
