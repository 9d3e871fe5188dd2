# spiht_enc functional mode

# Ideal clocks until the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# AXI clock, divided from clk outside the block
create_clock -name aclk -period 2000 [get_ports aclk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add 20 ps between clk and aclk on top of each clock's own margin. The two
# clocks arrive on separate pins and aclk passes an outside divider, so their
# edges are skewed at the pins.
set_clock_uncertainty -setup 50 -from clk -to aclk
set_clock_uncertainty -setup 50 -from aclk -to clk
set_clock_uncertainty -hold 28 -from clk -to aclk
set_clock_uncertainty -hold 28 -from aclk -to clk

# Propagate the clocks once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, so the scan flops take D and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Give the memories 10%, because their views are typical only
# The margin covers their delays and their setup and hold checks. OpenSTA
# scales a hold check by the early factor and a setup check by the late
# one, so both checks take 1.10: 55 ps for the views' 50.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Coefficient input, west edge
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 400 [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 400 [get_ports in_* -filter "direction == output"]
set_output_delay {*}$core_edge -min 0 [get_ports in_* -filter "direction == output"]

# Stream output, east edge
set_input_delay {*}$core_edge -max 500 [get_ports out_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports out_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 500 [get_ports out_* -filter "direction == output"]
set_output_delay {*}$core_edge -min 0 [get_ports out_* -filter "direction == output"]

# AXI4-Lite, south edge
set bus_edge [at_mean_arrival aclk]
set_input_delay {*}$bus_edge -max 1000 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$bus_edge -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$bus_edge -max 1000 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$bus_edge -min 0 [get_ports axi_* -filter "direction == output"]

# Resets
# rst_n and aresetn are asynchronous, and each enters a two-flop synchronizer.
# Bound rst_n to half a core cycle to keep the first stage near its pin.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]

# Drop the hold check of rst_n, whose first stage may go metastable anyway
set_false_path -hold -from [get_ports rst_n]

# Bound aresetn like rst_n
set_max_delay -ignore_clock_latency 500 -from [get_ports aresetn]

# Drop the hold check of aresetn
set_false_path -hold -from [get_ports aresetn]

# Scan ports
# scan_in and scan_out carry no functional data. scan_in reaches only scan
# inputs, which the held scan_en deselects, and nothing samples scan_out. The
# shift mode times the chains, so here they get a loose bound of one core
# cycle in place of a budget.
set_max_delay 1000 -from [get_ports scan_in*]

# Bound scan_out like scan_in
set_max_delay 1000 -to [get_ports scan_out*]
