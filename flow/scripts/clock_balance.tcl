# Clock branch balance and port-register arrivals

# Find a net's driver
proc clock_net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return "NULL"
}

# Find a tree cell's clock input
proc clock_input_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

# Find the first clock gate above a net, or else the net's own driver
proc clock_branch {net} {
  set name [$net getName]
  if {[dict exists $::clock_branches $name]} {
    return [dict get $::clock_branches $name]
  }
  set branch [clock_net_driver $net]
  set walk $net
  while {1} {
    set driver [clock_net_driver $walk]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set branch $driver
      break
    }
    set input [clock_input_pin $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set walk [$input getNet]
  }
  dict set ::clock_branches $name $branch
  return $branch
}

# Measure the mean arrival of each branch and of all registers, in ps
proc clock_branch_arrivals {clock corner} {
  set ::clock_branches {}
  estimate_parasitics -placement
  set sums {}
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set value [expr {[dict get $corners $corner] * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $value
    }
    set branch [clock_branch [$iterm getNet]]
    if {$branch ne "NULL"} {
      dict lappend sums [$branch getName] $value
    }
  }
  set means {}
  dict for {name values} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] $means]
}

# Move each branch to within about half a buffer of the register mean
# The tree builder balances the gated branches with whole delay buffers on
# its own wire estimate, and some came out two buffers late (the record emit
# gates) while others had none and came first (plane lane write gates). A
# late branch skips one delay buffer above it, an early one gets one buffer
# more, and the arrivals are measured again after every round. Only delay
# buffers are skipped, because skipping a tree buffer would move its whole
# subtree onto the net above.
proc balance_clock_branches {clock corner step rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
  set skipped 0
  set added 0
  lassign [clock_branch_arrivals $clock $corner] target means
  puts [format "Branch balance: register mean %.1f ps, %d branches" $target [dict size $means]]
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    dict for {name mean} $means {
      set inst [$block findInst $name]
      set input [clock_input_pin $inst]
      set offset [expr {$mean - $target}]

      # Skip one delay buffer above a late branch
      if {$offset > 0.6 * $step} {
        set driver [clock_net_driver [$input getNet]]
        if {$driver eq "NULL" || ![regexp {^(delaybuf_|clkbuf_memory_branch_|clkbuf_balance_)} [$driver getName]]} {
          continue
        }
        set old [$input getNet]
        $input disconnect
        $input connect [[clock_input_pin $driver] getNet]
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old
        }
        incr skipped
        incr changed

      # Add one buffer in front of an early branch
      } elseif {$offset < -0.6 * $step} {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin [$input getName /]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkbuf_balance_$::clock_balance_index -net_name clknet_balance_$::clock_balance_index
        incr ::clock_balance_index
        incr added
        incr changed
      }
    }
    lassign [clock_branch_arrivals $clock $corner] mean means
    set values [dict values $means]
    puts [format "Branch balance round %d: %d branches changed, register mean %.1f ps, branch means %.1f to %.1f ps" \
      $round $changed $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {!$changed} {
      break
    }
  }
  puts "Branch balance: $skipped delay buffers skipped, $added buffers added"
}
set ::clock_balance_index 0

# Find the registers that launch to or capture from the data ports
# This follows the clock check. A register counts when a path from an input
# ends in its setup check, or when it reaches an output through nets and
# logic. Resets, scan ports and constant pins are left out.
proc find_port_registers {} {
  set held {rst_n aresetn scan_en scan_in* scan_out*}
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set skip 0
    foreach pattern $held {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs [sta::get_port_pin $port]
    } else {
      lappend outputs [sta::get_port_pin $port]
    }
  }
  set found {}

  # Follow the inputs forward to their setup checks
  foreach end [sta::find_timing_paths -path_delay max -from $inputs \
    -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end is_output_delay]} {
      continue
    }
    if {(![$end is_check] && ![$end is_latch_check]) || [$end check_role] ne "setup"} {
      continue
    }
    dict set found [get_full_name [[[$end target_clk_path] pin] instance]] 1
  }

  # Walk back from the outputs to the launching registers
  set seen {}
  set queue $outputs
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge is_disabled_constant] || [$edge is_disabled_loop]} {
            continue
          }
          set from [$edge from_pin]
          if {[sta::pin_sim_logic_value $from] in {0 1}} {
            continue
          }
          set role [$edge role]
          if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
            dict set found [get_full_name [$from instance]] 1
          } elseif {$role in {wire combinational "tristate enable" "tristate disable"}} {
            if {[$from is_top_level_port]} {
              continue
            }
            set key [get_full_name $from]
            if {![dict exists $seen $key]} {
              dict set seen $key 1
              lappend next $from
            }
          }
        }
        $edges finish
      }
    }
    set queue $next
  }
  return $found
}

# Average a clock's arrival at its port registers, in ps
proc port_register_mean {clock corner registers} {
  set values {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    return 0.0
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Skip one tree buffer above each wholly late subtree
# The register tree's branch points lie on a regular grid, and where the leaf
# clusters sit beside the memory columns the last H-tree nets run 100 to
# 190 um, and every register below them came 40 to 70 ps late. A subtree
# whose earliest sink is still late takes its input from the net above its
# parent, one buffer stage earlier, and the parent keeps its other loads.
# Leaf drivers are left in place, and so is any subtree whose grandparent is
# a clock gate, since one ICGx1 cannot drive the extra load.
proc skip_late_subtrees {clock corner step} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set earliest {}
  set parents {}
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set value [expr {[dict get $corners $corner] * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $value
    }

    # Note the earliest sink below every buffer above this one
    set net [$iterm getNet]
    while {1} {
      set driver [clock_net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set name [$driver getName]
      if {![dict exists $earliest $name] || $value < [dict get $earliest $name]} {
        dict set earliest $name $value
      }
      set net [[clock_input_pin $driver] getNet]
      set parent [clock_net_driver $net]
      dict set parents $name $parent
      if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
        break
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

  # Move each late subtree one stage up
  set moved 0
  dict for {name value} $earliest {
    set parent [dict get $parents $name]
    if {$value - $target <= 0.6 * $step || $parent eq "NULL"} {
      continue
    }
    if {![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }
    if {[dict exists $earliest [$parent getName]] && [dict get $earliest [$parent getName]] - $target > 0.6 * $step} {
      continue
    }
    set inst [$block findInst $name]
    set leaf 0
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    set above [[clock_input_pin $parent] getNet]
    set grandparent [clock_net_driver $above]
    if {$leaf || $grandparent eq "NULL" || ![string match BUF* [[$grandparent getMaster] getName]]} {
      continue
    }
    set input [clock_input_pin $inst]
    $input disconnect
    $input connect $above
    puts [format "Subtree of %s moved above %s, earliest sink %.1f ps against a mean of %.1f ps" \
      $name [$parent getName] $value $target]
    incr moved
  }
  puts "Late subtrees moved up: $moved"
}

# Move each lockup latch into its clock leaf
# The reorder puts the latch midway between its two chain parts, and in
# run 9 that was 115 um from the leaf that clocks it, so its clock pin came
# last of all sinks (623 ps at SS on the clock check's wire estimate). Shift
# mode has over 350 ps of setup slack, so the longer chain links cost nothing
# that matters.
proc move_lockup_latches {} {
  foreach latch [[ord::get_db_block] getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [[[$latch findITerm CLK] getNet] getITerms] {
      if {[$pin isOutputSignal] || [$pin getInst] eq $latch} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      $latch setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      puts "Lockup latch [$latch getName] moved into its clock leaf"
    }
  }
}
