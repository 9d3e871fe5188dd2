# Scan chain reordering on the clock tree

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through gates and buffers
proc reorder_clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the scan element or port that drives a net, through buffers
proc reorder_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match scan_lockup_* [$inst getName]]} {
      return [list inst $inst]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "scan net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Find the pin that reads the chain's last element for scan_out
# The pin is the port, or the input of the first buffer behind it whose
# output serves only the path to the port. A buffer that also drives logic
# stays where it is, since its input carries a functional signal.
proc reorder_tail {block chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  set tail $output
  while {1} {
    set driver "NULL"
    set sinks [llength [$net getBTerms]]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      } else {
        incr sinks
      }
    }
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$sinks != 1 || [string match SDFH* $master] || [string match scan_lockup_* [$inst getName]]} {
      break
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "scan_out\[$chain\] is driven through [$inst getName] ($master)"
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  $tail disconnect
  return $tail
}

# Trace the chains from their scan inputs
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set next [dict create]
set latches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pin SI
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set pin D
    lappend latches $inst
  } else {
    continue
  }
  lassign [reorder_source [[$inst findITerm $pin] getNet]] kind source
  set key [expr {$kind eq "port" ? $source : [$source getName]}]
  if {[dict exists $next $key]} {
    error "scan element $key drives two scan inputs"
  }
  dict set next $key $inst
}
set chains {}
set linked 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set key "scan_in\[$chain\]"
  set elements {}
  while {[dict exists $next $key]} {
    set inst [dict get $next $key]
    lappend elements $inst
    set key [$inst getName]
  }
  lappend chains $elements
  incr linked [llength $elements]
}
if {$linked != [dict size $next]} {
  error "scan chains reach $linked of [dict size $next] scan elements"
}

# Order each clock domain of a chain by leaf clock net
# A link between flops on one leaf net sees almost no skew, so it needs no
# hold buffer and keeps its margin once the clock wires are routed. Leaf
# groups follow their mean place in the chain's placement order, and each
# group is walked nearest first.
proc reorder_part {flops} {
  set groups [dict create]
  set index 0
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set keyed {}
  dict for {net members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend keyed [list [expr {double($total) / [llength $members]}] $net]
  }
  set ordered {}
  set last_x ""
  foreach entry [lsort -real -index 0 $keyed] {
    set remaining [lmap member [dict get $groups [lindex $entry 1]] {lindex $member 1}]
    while {[llength $remaining] > 0} {
      set best 0
      if {$last_x ne ""} {
        set best_distance ""
        set position 0
        foreach flop $remaining {
          lassign [$flop getLocation] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
      }
      set flop [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend ordered $flop
      lassign [$flop getLocation] last_x last_y
    }
  }
  return $ordered
}

# Restitch the chains in the new order
set links_before 0
set links_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set parts [dict create]
  set part_order {}
  set latch ""
  foreach inst [lindex $chains $chain] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set latch $inst
      continue
    }
    set clock [reorder_clock_source [$inst findITerm CLK]]
    if {$clock ni $part_order} {
      lappend part_order $clock
    }
    dict lappend parts $clock $inst
  }
  if {[llength $part_order] > 2 || ([llength $part_order] == 2) != ($latch ne "")} {
    error "chain $chain has clocks $part_order and lockup latch '$latch'"
  }

  # Start from the net that feeds the chain now, behind the port buffer
  set previous [[[lindex [lindex $chains $chain] 0] findITerm SI] getNet]
  set previous_flop ""
  foreach clock $part_order {
    set flops [dict get $parts $clock]
    set previous_net ""
    foreach flop $flops {
      set net [[$flop findITerm CLK] getNet]
      if {$net ne $previous_net} {
        incr links_before
      }
      set previous_net $net
    }
    set ordered [reorder_part $flops]
    set previous_net ""
    foreach flop $ordered {
      set net [[$flop findITerm CLK] getNet]
      if {$net ne $previous_net} {
        incr links_after
      }
      set previous_net $net
    }

    # Pass into the second clock through the lockup latch
    if {$previous_flop ne ""} {
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      lassign [$previous_flop getLocation] x0 y0
      lassign [[lindex $ordered 0] getLocation] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      set previous [[$latch findITerm Q] getNet]
    }
    foreach flop $ordered {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_flop $flop
    }
  }
  [reorder_tail $block $chain] connect $previous
}
puts "Scan links across leaf clock nets: $links_before before, $links_after after reordering"

# Remove the buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "Buffers removed from the old chain links: $removed"
