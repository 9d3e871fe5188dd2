# Clock nets routed first

source $::env(FLOW_DIR)/scripts/route_layers.tcl
set block [ord::get_db_block]

# Hide the signal nets from both routers
# Routed among the signals, the tree's nets crossing the memory columns
# detoured by up to 60 um on M5 and M6, which put 100 ps on the latest
# registers against the tree's own estimate. Alone, the global route stays
# within about 20 ps of that estimate. The signal nets are made special for
# the clock route and plain again after it, and the later global route takes
# the clock wires as they are.
set hidden {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    $net setSpecial
    lappend hidden $net
  }
}
puts "Clock first: [llength $hidden] signal nets hidden"

# Route the clock nets
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt
detailed_route -verbose 1 -drc_report_iter_step 5 \
  -output_drc $::env(REPORTS_DIR)/clock_route_drc.rpt

# Show the signal nets again
foreach net $hidden {
  $net clearSpecial
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "Clock first: $routed clock nets routed"
