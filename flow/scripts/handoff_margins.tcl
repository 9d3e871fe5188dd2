# Interface slack at one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
suppress_message STA 1212

proc progress {message} {
  puts "handoff $::corner: $message"
  flush stdout
}

# Read the corner's libraries and the final database
set stream [open $::env(HANDOFF_LIBS)]
set libraries [split [string trim [read $stream]] \n]
close $stream
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Read the parasitics, constrain as sign-off does, and read them again
# The port budgets' reference register (at_mean_arrival) is chosen when the
# SDC is read, so the wires must be there by then, as in sign-off's timing.
progress "timing the interfaces with $::env(HANDOFF_MODE_SDC)"
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
read_spef $::env(HANDOFF_SPEF)

# Record the worst setup and hold slack of each interface's inputs and outputs
set output [open $::env(HANDOFF_MARGINS) w]
foreach interface {in out axi} {
  foreach side {input output} {
    set ports [get_ports -quiet ${interface}_* -filter "direction == $side"]
    if {![llength $ports]} {
      continue
    }
    set option [expr {$side eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set points [get_property $end points]
          set pin [get_full_name [get_property [lindex $points [expr {$side eq "input" ? 0 : "end"}]] pin]]
          set far [get_full_name [get_property [lindex $points [expr {$side eq "input" ? "end" : 0}]] pin]]
          set worst [list $slack $pin $far]
        }
      }
      if {$worst eq ""} {
        error "no constrained path $option the $interface $side ports"
      }
      lassign $worst slack pin far
      puts $output [format "%s,%s_*,%s,%s,%.1f,%s,%s" $corner $interface $side \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack $pin $far]
    }
  }
}
close $output
progress "wrote $::env(HANDOFF_MARGINS)"
