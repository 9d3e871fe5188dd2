# Memory clocks and timing repair after the tree

source $::env(FLOW_DIR)/scripts/stage_timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf buffers of the register tree
set leaves {}
dict for {register clock_pin} $::memory_registers {
  foreach pin [[[[$block findInst $register] findITerm $clock_pin] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      dict set leaves [[$pin getInst] getName] [$pin getInst]
    }
  }
}
puts "Register tree leaf buffers: [dict size $leaves]"

# Give each memory its own buffer beside its clock pin, beside the nearest leaf
# Several memories hung straight on one shared leaf net slewed to over
# 700 ps. Fed from a leaf's output, the memories came 25 to 130 ps after the
# registers' mean. Fed from the net that drives the nearest leaf buffer, the
# memory buffer stands in for that leaf buffer, and the memory is clocked
# with that leaf's registers.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set offset [expr {3 * $dbu}]
set index 0
foreach entry $::memory_clocks {
  lassign $entry memory_name memory_pin
  set memory [$block findInst $memory_name]
  lassign [[$memory findITerm $memory_pin] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  # Place the buffer outside the pin edge
  set x [expr {[$memory getOrient] eq "MY" ? [[$memory getBBox] xMax] + $offset \
    : [[$memory getBBox] xMin] - $offset - [$buffer_master getWidth]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$memory findITerm $memory_pin] connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Memory %s clocked by %s from %s, %.1f um from its leaf buffer" \
    $memory_name [$buffer getName] [$feed getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}

# Measure the clocks' mean register arrival at the slow corner
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach clock [all_clocks] {
  dict set arrivals [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
}
puts "Mean clock arrivals at SS before balancing: $arrivals"

# Delay each early clock at its port to the latest mean
# clk and aclk are timed as one synchronous pair, but the tree builder
# balances each clock alone, so the small AXI tree comes out far ahead of the
# core tree. The chain is added at the port in three rounds, each sized by
# the delay measured so far, since each measurement times the whole design.
proc delay_clock_root {clock port location count} {
  for {set index 0} {$index < $count} {incr index} {
    set name [llength [get_cells -quiet clkbuf_${clock}_delay_*]]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
      -net [get_nets [[$port getNet] getName]] -location $location \
      -buffer_name clkbuf_${clock}_delay_$name -net_name clknet_${clock}_delay_$name
  }
  estimate_parasitics -placement
  return [mean_clock_arrival $clock slow]
}

set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {clock arrival} $arrivals {
  if {$arrival >= $latest} {
    continue
  }
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[$pin_box yMax] / double($dbu) + 2.0}]]
  set start $arrival
  set total 1
  set arrival [delay_clock_root $clock $port $location 1]
  foreach share {0.8 1.0} {
    set step [expr {($arrival - $start) / $total}]
    set count [expr {int(round($share * ($latest - $arrival) / $step))}]
    if {$count > 0} {
      set arrival [delay_clock_root $clock $port $location $count]
      incr total $count
    }
  }
  puts [format "Clock %s: mean arrival %.1f ps at SS, against %.1f, with %d delay buffers" \
    $clock $arrival $latest $total]
}

# Reorder the scan chains by leaf clock net
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

# Legalize the memory and delay buffers and the lockup latch
detailed_placement

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which only
# the propagated tree gives.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)

# Buffer the scan enable and the restitched chain links
# Both modes hold scan_en constant, so the port buffers and the repair at
# placement skipped its net, which reaches every scan flop and clock gate.
# The case is lifted while the net gets a port buffer and a tree, and the
# constraints are read again after.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set port [$block findBTerm scan_en]
set pin_box [[lindex [$port getBPins] 0] getBBox]
insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -net [get_nets [[$port getNet] getName]] \
  -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {[$pin_box yMax] / double($dbu) + 2.0}]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_sdc $::env(REPAIR_SDC)

# Repair setup at both corners
estimate_parasitics -placement
report_stage_timing cts_built
repair_timing_helper -setup

# Repair hold with the delay cells freed
# The platform bars every *xp* cell, the HB delay cells among them, and with
# plain buffers alone the repair stopped at 10,800 buffers (RSZ-0060).
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing cts_func
