# Repeatable mirroring

proc mirror_stable_box { net } {
  set box [$net getTermBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc mirror_stable_hpwl { box } {
  lassign $box x_min y_min x_max y_max
  return [expr { $x_max - $x_min + $y_max - $y_min }]
}

# Sum the HPWL of the instance's counted nets, once per pin as dpl does
proc mirror_stable_inst_hpwl { inst } {
  set sum 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && !$::mirror_stable_ignore([$net getId]) } {
      incr sum [mirror_stable_hpwl $::mirror_stable_box([$net getId])]
    }
  }
  return $sum
}

# Sum the HPWL of every counted net
proc mirror_stable_total { } {
  set sum 0
  foreach net [[ord::get_db_block] getNets] {
    if { !$::mirror_stable_ignore([$net getId]) } {
      incr sum [mirror_stable_hpwl [mirror_stable_box $net]]
    }
  }
  return $sum
}

# Collect the net boxes, marking supply, special and large nets as ignored
proc mirror_stable_collect { } {
  array unset ::mirror_stable_box
  array unset ::mirror_stable_ignore
  array unset ::mirror_stable_net
  foreach net [[ord::get_db_block] getNets] {
    set id [$net getId]
    set ::mirror_stable_net($id) $net
    set ::mirror_stable_box($id) [mirror_stable_box $net]
    set ::mirror_stable_ignore($id) [expr {
      [$net getSigType] in {POWER GROUND} || [$net isSpecial]
      || [llength [$net getITerms]] > 100 }]
  }
}

# Order the nets by HPWL, largest first, then by net id
proc mirror_stable_order { } {
  set keyed {}
  foreach id [lsort -integer [array names ::mirror_stable_box]] {
    lappend keyed [list [mirror_stable_hpwl $::mirror_stable_box($id)] $id]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $keyed] {
    lindex $entry 1
  }]
}

# Run the greedy pass over the nets in the given order of net ids
proc mirror_stable_run { net_order } {
  set flip {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}

  # Take the instances with a pin on a net box edge, in net order
  set candidates {}
  foreach id $net_order {
    if { $::mirror_stable_ignore($id) } {
      continue
    }
    lassign $::mirror_stable_box($id) x_min y_min x_max y_max
    foreach iterm [$::mirror_stable_net($id) getITerms] {
      set inst [$iterm getInst]
      if { ![$inst isCore] || [$inst isFixed] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { $found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max) } {
        set inst_id [$inst getId]
        if { ![info exists seen($inst_id)] } {
          set seen($inst_id) 1
          lappend candidates $inst
        }
      }
    }
  }

  # Mirror each candidate about Y and keep it unless its nets' HPWL grows
  set mirrored 0
  foreach inst $candidates {
    set before [mirror_stable_inst_hpwl $inst]
    set saved {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend saved [$net getId] $::mirror_stable_box([$net getId])
      }
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && !$::mirror_stable_ignore([$net getId]) } {
        set ::mirror_stable_box([$net getId]) [mirror_stable_box $net]
      }
    }
    if { [mirror_stable_inst_hpwl $inst] > $before } {
      $inst setLocationOrient $orient
      foreach { id box } $saved {
        set ::mirror_stable_box($id) $box
      }
    } else {
      incr mirrored
    }
  }
  puts "Mirrored $mirrored of [llength $candidates] candidates."
  return $mirrored
}

# Replace the built-in command
# The built-in optimize_mirroring visits nets of equal HPWL in heap-address
# order, so its result can change between runs on the same input. This is the
# same greedy pass with the ties broken by net id.
if { [info commands mirror_stable_builtin] == "" } {
  rename optimize_mirroring mirror_stable_builtin
}

proc optimize_mirroring { } {
  set block [ord::get_db_block]
  mirror_stable_collect
  set hpwl_before [mirror_stable_total]
  mirror_stable_run [mirror_stable_order]
  set hpwl_after [mirror_stable_total]
  puts [format "Net box HPWL before %.1f u, after %.1f u" \
    [$block dbuToMicrons $hpwl_before] [$block dbuToMicrons $hpwl_after]]
}
