# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the chains by their ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# Find the clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops of each clock domain with their places
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}
dict for {clock flops} $domains {
  puts "Scan flops on $clock: [llength $flops]"
}

# Order each domain in bands of equal count, snaking through each band
# A chain runs through its own band of the die, and the aclk flops end the
# last chain, so a chain changes clock at most once, through a lockup latch.
set flops [lsort -integer -index 0 [dict get $domains clk]]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered {}
  set rows [dict create]
  foreach flop $band {
    dict lappend rows [expr {[lindex $flop 1] / (10 * $dbu)}] $flop
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set order [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $order -index 0 [dict get $rows $row]] {
      lappend ordered [lindex $flop 2]
    }
  }
  lappend chains $ordered
}
dict for {clock domain_flops} $domains {
  if {$clock eq "clk"} {
    continue
  }
  set last [expr {$chain_count - 1}]
  set tail {}
  foreach flop [lsort -integer -index 1 $domain_flops] {
    lappend tail [lindex $flop 2]
  }
  lset chains $last [concat [lindex $chains $last] $tail]
}

# Join two clock domains in a chain through a lockup latch
# The latch is clocked with the launching flop's clock net and is open while
# that clock is low, so a bit launched on a rising edge reaches the next
# domain's flop half a period later. That flop may then be clocked up to
# half a period after the launching one without a hold miss in shift.
proc lockup_latch {launch data capture} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(LOCKUP_LATCH_CELL)]
  if {$master eq "NULL"} {
    error "lockup latch cell $::env(LOCKUP_LATCH_CELL) not found"
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]]
  set latch [odb::dbInst_create $block $master scan_lockup_$index]
  set output [odb::dbNet_create $block scan_lockup_net_$index]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  [$latch findITerm Q] connect $output
  lassign [$launch getLocation] x0 y0
  lassign [$capture getLocation] x1 y1
  $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $latch setPlacementStatus PLACED
  puts "Lockup latch [$latch getName] between [$launch getName] and [$capture getName]"
  return $output
}

# Stitch scan_in, the flops and scan_out
# SDFH has only QN, so each link inverts the shifted bit.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set previous_clock ""
  set previous_flop ""
  foreach flop [lindex $chains $chain] {
    set flop_clock [clock_source [$flop findITerm CLK]]
    if {$previous_clock ne "" && $flop_clock ne $previous_clock} {
      set previous [lockup_latch $previous_flop $previous $flop]
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_clock $flop_clock
    set previous_flop $flop
  }

  # Move scan_out from its tie cell to the chain's last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0
      && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "Chain $chain: [llength [lindex $chains $chain]] flops"
}
