# Internal slack against the clock pins' slew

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

# Drop the driving cell from the clock ports, which would override their slew
# The first pass keeps it, so that its row gives the constraints' own figures.
set stream [open $::env(HANDOFF_MODE_SDC)]
set constraints [read $stream]
close $stream
set copy $::env(HANDOFF_MODE_SDC)
if {$::env(HANDOFF_CLOCK_DRIVER) eq "drop"} {
  set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $constraints {\1[all_inputs -no_clocks]} constraints]
  if {$count != 1} {
    error "expected one set_driving_cell on all_inputs in $::env(HANDOFF_MODE_SDC), found $count"
  }
  set copy $::env(HANDOFF_WORK)/clock_slew_$corner.sdc
  set stream [open $copy w]
  puts $stream $constraints
  close $stream
}

set ::clock_tree_built 1
read_sdc $copy
read_spef $::env(HANDOFF_SPEF)
set registers [all_registers]
set clock_ports [get_ports {clk aclk}]

# Worst register-to-register slack of one kind, and its end point
proc worst {delay} {
  set paths [find_timing_paths -from $::registers -to $::registers -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "no register-to-register path for -path_delay $delay"
  }
  set slack ""
  foreach path $paths {
    set value [expr {[$path slack] * 1e12}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set end [get_full_name [get_property [lindex [get_property $path points] end] pin]]
    }
  }
  return [list $slack $end]
}

# Rising slew at a clock port, in the libraries' unit (ps)
proc port_slew {name} {
  return [get_property [get_ports $name] slew_max_rise]
}

# Time the constraints' own driver, or each pair of clock pin slews
set output [open $::env(HANDOFF_CLOCK_SLEW) w]
if {$::env(HANDOFF_CLOCK_DRIVER) eq "keep"} {
  set pairs [list driver]
} else {
  set pairs $::env(HANDOFF_SLEW_PAIRS)
}
foreach pair $pairs {
  if {$pair ne "driver"} {
    lassign [split $pair /] clk_slew aclk_slew
    set_input_transition $clk_slew [get_ports clk]
    set_input_transition $aclk_slew [get_ports aclk]
  }
  lassign [worst max] setup setup_end
  lassign [worst min] hold hold_end
  set clk_slew [format %.1f [port_slew clk]]
  set aclk_slew [format %.1f [port_slew aclk]]
  progress [format "%s: clk %s ps, aclk %s ps: setup %.1f ps, hold %.1f ps at %s" $pair $clk_slew $aclk_slew \
    $setup $hold $hold_end]
  puts $output [format "%s,%s,%s,%s,%.1f,%s,%.1f,%s" $corner $pair $clk_slew $aclk_slew $setup $setup_end $hold $hold_end]
}
close $output
progress "wrote $::env(HANDOFF_CLOCK_SLEW)"
