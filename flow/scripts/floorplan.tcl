# Scan flops and outline

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Swap every flop but the synchronizers for its scan twin
# DFFHQN and SDFH both drive QN with the inverse of the captured bit, so the
# swap keeps the function. SI is stitched after global placement.
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  if {[lsearch -exact $::env(SYNCHRONIZERS) [lindex [split $name .] 0]] >= 0} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped, kept plain: [llength $kept] ([join $kept {, }])"

# Sum the scan netlist's cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Keep the outline frozen at RTL freeze
# The core was sized once from the frozen scan netlist at 46% and 3:2. It
# stays fixed since then, so later netlist changes only move utilization.
lassign $::env(CORE_OUTLINE) core_width core_height
set margin $::env(CORE_MARGIN)
puts [format "Core %.3f x %.3f um for %.1f um2 of cells, %.1f%% utilization (sized at %s%%)" \
  $core_width $core_height $cell_area [expr {100.0 * $cell_area / $core_width / $core_height}] \
  $::env(UTILIZATION_PERCENT)]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
