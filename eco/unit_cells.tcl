# One unit of the RTL in ASAP7 cells

set lib $::env(PLATFORM_LIB)
set rtl $::env(UNIT_RTL)
set top $::env(UNIT)

# Read the macros and the clock gate as black boxes
yosys read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys read_liberty -lib $lib/fakeram_256x128.lib
yosys read_liberty -lib $lib/fakeram_256x64.lib

# Elaborate the unit with every other unit as a black box
set files {}
set boxes {}
foreach name $::env(UNIT_FILES) {
  set module [file rootname [file tail $name]]
  lappend files $rtl/[file tail $name]
  if {$module ne $top} {
    lappend boxes --blackboxed-module $module
  }
}
yosys read_slang {*}$files --top $top {*}$::env(UNIT_PARAMETERS) {*}$boxes
yosys hierarchy -check -top $top

# Count plain gates without optimization, or map to the LVT library
if {$::env(UNIT_MAP) eq "gates"} {
  yosys synth -top $top -flatten -noabc
  yosys tee -o $::env(UNIT_STAT) stat
  return
}
yosys synth -top $top -flatten
yosys dfflibmap -liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
yosys abc -liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -liberty $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
yosys opt_clean
yosys tee -o $::env(UNIT_STAT) stat
