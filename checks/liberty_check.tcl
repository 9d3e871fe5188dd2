# Port timing of the block at one corner

set_thread_count $::env(LIBERTY_THREADS)
suppress_message STA 1212

proc progress {message} {
  puts "progress: $::env(LIBERTY_CORNER) $message"
  flush stdout
}

# Write one figure a line
set output [open $::env(LIBERTY_OUTPUT) w]
proc emit {args} {
  puts $::output [join $args " "]
}

# Read the corner's libraries and the final database
set stream [open $::env(LIBERTY_LIBS)]
set libraries [split [string trim [read $stream]] \n]
close $stream
progress "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}
progress "reading $::env(LIBERTY_DB)"
read_db $::env(LIBERTY_DB)
emit corner $::env(LIBERTY_CORNER)

# Constrain without port delays, drivers and loads, then read the parasitics
# The SPEF is read after the SDC, so that no net keeps a model reduced with
# other loads.
progress "reading $::env(LIBERTY_SDC) and $::env(LIBERTY_SPEF)"
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
sta::set_path_divider $::env(LIBERTY_DIVIDER)
read_spef $::env(LIBERTY_SPEF)
sta::set_path_divider /

# Drop the derates
# write_timing_model sets them aside, so its arcs are nominal delays.
unset_timing_derate

# Sort the ports
set inputs {}
set outputs {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set name [get_full_name $pin]
  set direction [sta::pin_direction $pin]
  emit port $name $direction
  if {[sta::is_clock_src $pin]} {
    continue
  }
  if {$direction eq "input"} {
    lappend inputs $pin
  } elseif {$direction eq "output"} {
    lappend outputs $pin
  }
}
$pins finish
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    emit supply [$bterm getName]
  }
}

# Name each clock's source ports
foreach clock [all_clocks] {
  set sources {}
  foreach source [$clock sources] {
    lappend sources [get_full_name $source]
  }
  set clock_ports([get_name $clock]) $sources
}
proc clock_ports {clock} {
  return [join $::clock_ports([get_name $clock]) ,]
}

# Measure each input's checks at the registers it reaches
# Each clock in turn launches every input with no delay, and only the paths
# that the same clock captures are kept. Their data delay is the arrival less
# the launch. A check arc is the data delay less the capture clock's latency
# plus the register's setup time, or for hold the latency less the data delay
# plus the hold time, the worst over every register reached.
progress "tracing [llength $inputs] inputs to their registers"
set clocks [all_clocks]
set ports [get_ports [lmap pin $inputs { get_full_name $pin }]]
set worst [dict create]
foreach clock $clocks {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $ports
  foreach pin $inputs {
    set port [get_full_name $pin]
    foreach data {rise fall} {
      set ends [find_timing_paths -${data}_from [get_ports $port] -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || [$end is_output_delay] || [get_name [$edge clock]] ne $name} {
          continue
        }
        set points [get_property $end points]
        set launch [sta::time_ui_sta [get_property [lindex $points 0] arrival]]
        set delay [expr {[$end data_arrival_time] - $launch}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set role setup
          set value [expr {$delay - $latency + [$end margin]}]
        } else {
          set role hold
          set value [expr {$latency - $delay + [$end margin]}]
        }
        set key [list $port $data [clock_ports $clock] [string map {^ rise v fall} [$edge transition]] $role]
        if {![dict exists $worst $key] || [dict get $worst $key] < $value} {
          dict set worst $key $value
        }
      }
    }
  }
  unset_input_delay -clock $clock $ports
}
dict for {key value} $worst {
  emit input_arc {*}$key [format %.4f [expr {$value * 1e12}]]
}

# Measure each output's clock-to-output delays and its net's capacitance
proc net_capacitance {port} {
  sta::redirect_string_begin
  report_net -digits 6 $port
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: (\S+)} $text -> capacitance]} {
    error "no total capacitance for net $port"
  }
  return $capacitance
}
proc clock_to_output {pins load} {
  sta::worst_slack_cmd max
  foreach pin $pins {
    set port [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach data {rise fall} {
      set found [dict create]
      foreach side {min max} {
        set paths [$vertex path_iterator $data $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set key [list [clock_ports [sta::find_clock $clock]] $edge $side]
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          if {![dict exists $found $key]} {
            dict set found $key $value
          } elseif {$side eq "max"} {
            dict set found $key [expr {max([dict get $found $key], $value)}]
          } else {
            dict set found $key [expr {min([dict get $found $key], $value)}]
          }
        }
        $paths finish
      }
      dict for {key value} $found {
        lassign $key clock edge side
        if {$side ne "max"} {
          continue
        }
        set earliest [dict get $found [list $clock $edge min]]
        emit output_arc $port $data $clock $edge $load [format %.4f [expr {$value * 1e12}]] \
          [format %.4f [expr {$earliest * 1e12}]] [net_capacitance $port]
      }
    }
  }
}
progress "measuring [llength $outputs] outputs without load"
clock_to_output $outputs 0

# Measure them again under the specification's load
# A load set after the SPEF is timed only once the SPEF is read again.
progress "measuring the outputs with $::env(LIBERTY_LOAD) fF each"
set_load $::env(LIBERTY_LOAD) [get_ports [lmap pin $outputs { get_full_name $pin }]]
sta::set_path_divider $::env(LIBERTY_DIVIDER)
read_spef $::env(LIBERTY_SPEF)
sta::set_path_divider /
clock_to_output $outputs $::env(LIBERTY_LOAD)

# Measure the clock latency at the registers
# Every register clock pin counts, the memories' too, as in the model's
# clock tree arcs. The mean is over the edge-triggered flops alone.
progress "measuring clock latency at the registers"
foreach clock $clocks {
  set name [get_name $clock]
  set flops [dict create]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set flops [get_full_name $pin] 1
    }
  }
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    set earliest 1e30
    set latest -1e30
    set sum 0.0
    set sinks 0
    foreach pin [all_registers -clock $name -clock_pins] {
      set low [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      set high [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      set earliest [expr {min($earliest, $low)}]
      set latest [expr {max($latest, $high)}]
      incr sinks
      if {[dict exists $flops [get_full_name $pin]]} {
        set sum [expr {$sum + ($low + $high) / 2}]
      }
    }
    if {$sinks} {
      set count [dict size $flops]
      emit clock_tree [clock_ports $clock] $edge [format %.4f $earliest] [format %.4f $latest] \
        [format %.4f [expr {$count ? $sum / $count : 0}]] $sinks $count
    }
  }
}

# Close the dump
emit end
close $output
progress "done"
