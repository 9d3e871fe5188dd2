# Clock tree leaf report

proc progress {message} {
  puts "progress: $message"
  flush stdout
}

# Read both corners
suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
progress "reading $::env(STUDY_DB)"
read_db $::env(STUDY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the built tree as the clock check does
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STUDY_CLOCK_LAYER)] && $::env(STUDY_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(STUDY_CLOCK_LAYER)
}
estimate_parasitics -placement
progress "measuring the register arrivals"
set latencies [::clock_arrival::latencies]
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
set port_registers [find_port_registers]

# Find the driver of a net
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# Describe the path from the port to a net
proc clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path [format "%s(%s)" [$inst getName] [regsub {_ASAP7_75t_.} $master ""]]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [lreverse $path]
}

# Group the registers by leaf net
set leaves {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set macro [[[$iterm getInst] getMaster] isBlock]
    dict lappend leaves [list $clock [$net getName] $macro] \
      [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
}

# Write one line a leaf net, latest first
set output [open $::env(STUDY_OUTPUT) w]
set rows {}
dict for {key values} $leaves {
  lassign $key clock net_name macro
  set slow [lmap value $values {lindex $value 0}]
  set fast [lmap value $values {lindex $value 1}]
  set net [$block findNet $net_name]
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  lappend rows [list $clock $net_name $macro [llength $values] \
    [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
    [tcl::mathfunc::max {*}$slow] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] \
    $span [join [clock_path $net] " > "]]
}
puts $output "clock\tnet\tmacro\tpins\tss_min\tss_mean\tss_max\tff_mean\tspan_um\tpath"
foreach row [lsort -real -decreasing -index 6 $rows] {
  lassign $row clock net_name macro count low mean high fast span path
  puts $output [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" \
    $clock $net_name $macro $count $low $mean $high $fast $span $path]
}
close $output
progress "wrote [llength $rows] leaf nets to $::env(STUDY_OUTPUT)"

# Sum up the figures of the clock check
foreach corner {slow fast} {
  set registers {}
  set memories {}
  dict for {pin corners} [dict get $latencies clk] {
    set value [expr {[dict get $corners $corner] * 1e12}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend memories $value
    } else {
      lappend registers $value
    }
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set offset 0.0
  foreach value $memories {
    if {abs($value - $mean) > abs($offset)} {
      set offset [expr {$value - $mean}]
    }
  }
  set balance [expr {[port_register_mean clk $corner $port_registers] \
    - [port_register_mean aclk $corner $port_registers]}]
  puts [format "Summary %s: skew %.1f ps (%.1f to %.1f), mean %.1f ps, memory offset %+.1f ps, clk minus aclk at port registers %+.1f ps" \
    $corner [expr {$high - $low}] $low $high $mean $offset $balance]
}
