# Clock tree preparation

# Estimate clock wires on their own layer
# The platform's clock estimate of 51 ohm/um is for thin metal, and the tree
# is routed on M5 with 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Find the nets of the clock ports
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

# Move each synchronizer's first stage beside its second
# The placer puts the first stage at its reset pin, far from any register
# cluster, and its leaf wire then broke the clock pin slew limit. Beside the
# second stage it joins that stage's cluster, and the reset input keeps its
# bound with a buffer on the way.
foreach synchronizer $::env(SYNCHRONIZERS) {
  set first [$block findInst "$synchronizer.first_stage\$_DFF_P_"]
  set second [$block findInst "$synchronizer.data_out\$_DFF_P_"]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "synchronizer $synchronizer has no first_stage or data_out flop"
  }
  lassign [$second getLocation] x y
  $first setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
  puts "Synchronizer $synchronizer: first stage moved beside its second stage"
}

# Find the registers by their database names
set registers {}
foreach register [all_registers -edge_triggered -cells] {
  dict set registers [[sta::sta_to_db_inst $register] getName] 1
}

# Take the memories off the clock
# The tree builder would give the memories a macro tree of their own, clocked
# well ahead of the flops. The registers that share their clock net are noted,
# so that the memories can join the register tree once it is built.
set ::memory_clocks {}
set ::memory_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [lsearch $clock_nets $net] < 0} {
      continue
    }
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {![[$sink_inst getMaster] isBlock] && [dict exists $registers [$sink_inst getName]]} {
        dict set ::memory_registers [$sink_inst getName] [[$sink getMTerm] getName]
      }
    }
    lappend ::memory_clocks [list [$inst getName] [[$pin getMTerm] getName]]
    $pin disconnect
  }
}
puts "Memory clock pins taken off the tree: [llength $::memory_clocks]"
