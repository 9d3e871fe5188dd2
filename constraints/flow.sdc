# spiht_enc repair constraints

# Functional mode
source [file join [file dirname [info script]] func.sdc]

# Free scan_en, so that the chain links are timed too
# Sign-off times func and shift apart, each with scan_en held. The flow's
# repairs time one mode, so this one keeps both sets of paths: the scan
# flops' D and SI pins and the clock gates' enables are all checked.
unset_case_analysis [get_ports scan_en]

# Scan ports at the core clock
# The tester's edges in shift carry no more skew than these, and hold does
# not depend on the period, so the first and last chain links get their hold
# repair here.
set_input_delay {*}$core_edge -max 0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
