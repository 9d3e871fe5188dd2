# Memory clocks, branch balance and timing repair after the tree

source $::env(FLOW_DIR)/scripts/stage_timing.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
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

# Give each memory a branch of its own beside the nearest leaf's parent
# Memory buffers fed from the net that drives the nearest leaf buffer loaded
# that net with wires of up to 103 um, and every leaf on it came late with
# the memories. A buffer beside the leaf's parent takes the parent's input,
# and a second one beside the clock pin drives the memory, so the memory sees
# the same two stages as the registers and the parent's net is left as built.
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
  set parent [clock_net_driver [[$nearest findITerm A] getNet]]
  set feed [[$parent findITerm A] getNet]

  # Place the branch buffer on the parent
  lassign [$parent getLocation] parent_x parent_y
  set branch [odb::dbInst_create $block $buffer_master clkbuf_memory_branch_$index]
  set branch_net [odb::dbNet_create $block clknet_memory_branch_$index]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $feed
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $parent_x $parent_y
  $branch setPlacementStatus PLACED

  # Place the pin buffer outside the pin edge
  set x [expr {[$memory getOrient] eq "MY" ? [[$memory getBBox] xMax] + $offset \
    : [[$memory getBBox] xMin] - $offset - [$buffer_master getWidth]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  [$memory findITerm $memory_pin] connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Memory %s clocked by %s from %s, parent %s %.1f um away" \
    $memory_name [$buffer getName] [$feed getName] [$parent getName] \
    [expr {double(abs($parent_x - $pin_x) + abs($parent_y - $pin_y)) / $dbu}]]
  incr index
}

# Time the built tree
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the subtrees, the gated branches and the leaves
# The lockup latch moves first, so that its own leaf is measured where it
# will stay. The reorder below places it again, so it moves once more there.
move_lockup_latches
skip_late_subtrees clk slow $::env(CLOCK_BALANCE_STEP)
balance_clock_branches clk slow $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_ROUNDS)

# Measure each clock's mean arrival at its port registers at SS
# The clocks' balance is judged by the means at the port registers, which
# sat about 20 ps before clk's mean over all registers in run 9.
set port_registers [find_port_registers]
set arrivals {}
foreach clock [all_clocks] {
  dict set arrivals [get_name $clock] [port_register_mean [get_name $clock] slow $port_registers]
}
puts "Port-register mean arrivals at SS before the delay chains: $arrivals"

# Delay each early clock at its port to the latest mean
# The chain is added at the port in three rounds, each sized by the delay
# measured so far.
proc delay_clock_root {clock port location count registers} {
  for {set index 0} {$index < $count} {incr index} {
    set name [llength [get_cells -quiet clkbuf_${clock}_delay_*]]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
      -net [get_nets [[$port getNet] getName]] -location $location \
      -buffer_name clkbuf_${clock}_delay_$name -net_name clknet_${clock}_delay_$name
  }
  estimate_parasitics -placement
  return [port_register_mean $clock slow $registers]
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
  set arrival [delay_clock_root $clock $port $location 1 $port_registers]
  foreach share {0.8 1.0} {
    set step [expr {($arrival - $start) / $total}]
    set count [expr {int(round($share * ($latest - $arrival) / $step))}]
    if {$count > 0} {
      set arrival [delay_clock_root $clock $port $location $count $port_registers]
      incr total $count
    }
  }
  puts [format "Clock %s: port-register mean %.1f ps at SS, against %.1f, with %d delay buffers" \
    $clock $arrival $latest $total]
}

# Reorder the scan chains by leaf clock net
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

# Move the lockup latch back into its clock leaf
move_lockup_latches

# Legalize the memory, balance and delay buffers and the lockup latch
detailed_placement

# Read the repair constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)

# Buffer the scan enable and the restitched chain links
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
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing cts_func
