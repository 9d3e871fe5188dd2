# spiht_enc scan shift mode

# Ideal clocks until the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Tester clock on both clock pins, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add 20 ps between clk and aclk, as in functional mode. The tester drives
# two pins, so their edges are skewed, and chains cross between the domains.
set_clock_uncertainty -setup 50 -from clk -to aclk
set_clock_uncertainty -setup 50 -from aclk -to clk
set_clock_uncertainty -hold 28 -from clk -to aclk
set_clock_uncertainty -hold 28 -from aclk -to clk

# Propagate the clocks once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
set tester_edge [at_mean_arrival clk]

# Scan chains
# The tester launches and strobes the chains at 20% of the 10 ns shift
# cycle, which covers its pin skew and the pads, and leaves most of the
# cycle for the first and last chain links.
set_input_delay {*}$tester_edge -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$tester_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester_edge -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs
# while it shifts, so their budgets do not apply. They get a loose bound of
# one shift cycle, and the functional mode times them.
set functional_inputs [get_ports {in_* out_* axi_*} -filter "direction == input"]
set functional_outputs [get_ports {in_* out_* axi_*} -filter "direction == output"]
set_max_delay 10000 -from $functional_inputs

# Bound the functional outputs like the inputs
set_max_delay 10000 -to $functional_outputs

# Resets
# rst_n and aresetn stay asynchronous in shift and enter the same
# synchronizers. Bound rst_n as in functional mode.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]

# Drop the hold check of rst_n, whose first stage may go metastable anyway
set_false_path -hold -from [get_ports rst_n]

# Bound aresetn like rst_n
set_max_delay -ignore_clock_latency 500 -from [get_ports aresetn]

# Drop the hold check of aresetn
set_false_path -hold -from [get_ports aresetn]
