# Routing layers

# Keep signals and clocks off M7
# M7 holds only the supply straps between the top's reserved tracks, so the
# top of the signal range is M6 here, although placement still reads M7.
# Clocks stay on M4 to M6, whose resistance the tree was built and timed with.
# On M2 and M3 the long tree arms came out up to 125 ps slower than estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
  -clock $::env(CLOCK_BOTTOM_LAYER)-$::env(SIGNAL_TOP_LAYER)
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Route the clock nets at default width and spacing
# The tree's double-spacing rules add to the crowding at those roots.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock nets back on default rules: $cleared"
