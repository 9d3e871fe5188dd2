# spiht_enc synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
yosys proc
flatten

set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop what has no netlist form
chformal -remove
delete {t:$print}

# Name the registers after their outputs, as the checks and the scan chains find them
renames -wire
opt -purge

# Gate the remaining enable registers
# Registers whose synchronous reset overrides the enable are left alone,
# because a gated clock would also hold off their reset.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# Tie the inferred gates' test enable to scan_en
yosys cd $::env(DESIGN_NAME)
set gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]
foreach gate $gates {
  connect -port [lindex [split $gate /] end] SE $::env(SCAN_ENABLE_PORT)
}
yosys cd
puts "Inferred clock gates: [llength $gates]"

# Map flops to the primary Vt
# DONT_USE_CELLS bars DFFHQx4, so every flop maps to DFFHQN, which has a scan twin.
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and port buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
