# Clock insertion dump

proc progress {message} {
  puts "progress: $message"
  flush stdout
}

# Write one figure a line
set output [open $::env(CLOCK_OUTPUT) w]
proc emit {args} {
  puts $::output [join $args " "]
}

# Read each corner's libraries
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$::env(CLOCK_CORNERS)
foreach corner $::env(CLOCK_CORNERS) {
  set files $::env(CLOCK_LIBS_[string toupper $corner])
  progress "reading [llength $files] Liberty files for corner $corner"
  foreach file $files {
    read_liberty -corner $corner $file
  }
  emit corner $corner
}

# Read the database
progress "reading $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Set clock_tree_built before reading the SDC, which then propagates the clocks as the flow does
# once the tree is built.
progress "reading $::env(CLOCK_SDC) with clock_tree_built 1"
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "the SDC did not source the signoff clock_arrival procedures: ::clock_arrival::latencies is missing"
}

# Read the parasitics after the SDC, so that its loads are in the reduced models.
if {$::env(CLOCK_SPEF) ne ""} {
  foreach corner $::env(CLOCK_CORNERS) {
    progress "reading $::env(CLOCK_SPEF) for corner $corner"
    sta::set_path_divider $::env(CLOCK_DIVIDER)
    read_spef -corner $corner $::env(CLOCK_SPEF)
    sta::set_path_divider /
  }
  emit parasitics spef $::env(CLOCK_SPEF)
} else {
  progress "estimating parasitics from placement"
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  emit parasitics placement
}

# Record the clock periods
foreach clock [all_clocks] {
  emit clock [get_name $clock] [format %.4f [expr {[$clock period] * 1e9}]]
}

# Count the clock buffers
set buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr buffers
      break
    }
  }
}
emit clock_buffers $buffers

# Sort the ports
proc held {name} {
  foreach pattern $::env(CLOCK_HELD) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set inputs {}
set outputs {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set name [get_full_name $pin]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output bidirect}} continue
  if {[sta::is_clock_src $pin]} {
    emit port clock $name
  } elseif {[held $name]} {
    emit port held $name
  } elseif {$direction eq "input"} {
    emit port input $name
    lappend inputs $pin
  } else {
    emit port output $name
    lappend outputs $pin
  }
}
$pins finish

# Look up an instance's master
proc master_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  return [list [$master getName] [expr {[$master isBlock] ? 1 : 0}]]
}

# Find the registers that inputs reach
# A setup or latch check at the end of a path from the inputs counts, and a delay bound does not.
progress "finding the registers that input ports reach ([llength $inputs] ports)"
if {[llength $inputs]} {
  set ends [sta::find_timing_paths -path_delay max -from $inputs \
    -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_path_delay] || [$end is_output_delay]} continue
    if {![$end is_check] && ![$end is_latch_check]} continue
    if {[$end check_role] ne "setup"} continue
    set clock_pin [[$end target_clk_path] pin]
    emit port_register input [get_full_name $clock_pin] {*}[master_of $clock_pin]
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}

# Find the registers that reach outputs
# Walk back from the outputs through nets and combinational arcs, and stop at constant pins
# (scan_en is held at 0 by the SDC).
progress "finding the registers that reach output ports ([llength $outputs] ports)"
set seen [dict create]
set queue $outputs
set feeds [dict create]
while {[llength $queue]} {
  set next {}
  foreach pin $queue {
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge is_disabled_constant] || [$edge is_disabled_loop]} continue
        set from [$edge from_pin]
        if {[sta::pin_sim_logic_value $from] in {0 1}} continue
        set role [$edge role]
        set key [get_full_name $from]
        switch -- $role {
          wire - combinational - "tristate enable" - "tristate disable" {
            if {[$from is_top_level_port]} {
              if {[sta::pin_direction $from] eq "input" && ![held $key] && ![sta::is_clock_src $from]} {
                dict incr feeds $key
              }
              continue
            }
            if {![dict exists $seen $key]} {
              dict set seen $key 1
              lappend next $from
            }
          }
          "Reg Clk to Q" - "Latch En to Q" {
            dict set launchers $key $from
          }
          "Reg Set/Clr" {
            dict set clears $key 1
          }
        }
      }
      $edges finish
    }
  }
  set queue $next
}
# Record the port registers
if {[info exists launchers]} {
  dict for {name pin} $launchers {
    emit port_register output $name {*}[master_of $pin]
    dict set port_pins $name $pin
  }
}
if {[info exists clears]} {
  dict for {name value} $clears {
    emit set_clear $name
  }
}
dict for {name count} $feeds {
  emit feedthrough $name $count
}

# Measure the register arrivals
# The arrival is taken midway between early and late, with the macros left out, as the SDC counts
# it for the port budgets.
progress "measuring the clock arrival at every register"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set measured [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    dict set measured $name 1
    dict for {corner seconds} $corners {
      emit arrival $clock $corner $name [format %.6e $seconds]
    }
  }
}

# Measure the arrival at the memories' clock pins
progress "measuring the clock arrival at the memories"
set memories [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    if {[[[$pin instance] cell] name] ni $memories} continue
    dict for {corner seconds} $corners {
      emit memory_arrival $clock $corner [get_full_name $pin] [format %.6e $seconds]
    }
  }
}

# Report a clock gate on a port path apart, with its rising edge arrival. It is no sink of the tree,
# and the clock_arrival procedures leave it out.
if {[info exists port_pins]} {
  dict for {name pin} $port_pins {
    if {[dict exists $measured $name]} continue
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] ne ""} continue
    emit clock_gate $name
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner seconds} $corners {
        emit gate_arrival $clock $corner $name [format %.6e $seconds]
      }
    }
  }
}
# Close the dump
emit end
close $output
progress "done"
