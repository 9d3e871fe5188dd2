# Register names of a synthesis run

# Dump every flop and latch, and the named wires, before mapping
# The mapped flops drive QN alone, so their outputs lose the register names.
# The wires give each register output all its names, since synthesis keeps
# one name for equal signals and the one kept can change with the RTL. The
# dumps change nothing, so the run writes the same 1_2_yosys.v as the flow's
# synthesis. Defined ahead of the preamble's yosys -import, this proc keeps
# its name.
proc dfflibmap {args} {
  yosys tee -q -o $::env(RESULTS_DIR)/registers.il dump t:\$_*DFF* t:\$*dff* t:\$_DLATCH* t:\$*dlatch*
  yosys tee -q -o $::env(RESULTS_DIR)/wires.il dump w:*
  yosys dfflibmap {*}$args
}

# Dump the mapped flops and the gates before ABC
# The patch takes its new logic from this netlist, where the RTL's structure
# is still whole. The backends that write files sort the design, which would
# change what ABC makes of it, so the netlist is dumped as RTLIL text.
proc abc {args} {
  yosys tee -q -o $::env(RESULTS_DIR)/premap.il dump $::env(DESIGN_NAME)
  yosys abc {*}$args
}

source $::env(FLOW_DIR)/scripts/synth.tcl

# Write the same netlist again with the internal cell names
write_verilog -norename -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys_internal.v
