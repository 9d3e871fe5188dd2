# Routing congestion map

read_db $::env(CONGESTION_DB)
set_thread_count $::env(NUM_CORES)

# Route again from the saved global-route database
# The congestion map lives in the global router's memory only, so the
# routing of the grt stage is repeated with its own layer settings.
source $::env(FLOW_DIR)/scripts/route_layers.tcl
global_route -allow_congestion
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
puts "Wrote $::env(CONGESTION_CSV)"
