# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the first free M7 track pair right of the core edge
# The stripe offset counts from the core edge to the first strap's centre.
# Track 0 of every three belongs to the top, so a VDD strap on track 1 and
# its VSS strap on track 2 stay between reserved tracks.
set core_left [[$block getCoreArea] xMin]
set tracks [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set index 0
foreach x $tracks {
  if {$index % 3 == 1 && $x - [$m7 getWidth] / 2 >= $core_left} {
    break
  }
  incr index
}
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_spacing [expr {double($track_pitch - [$m7 getWidth]) / $dbu}]
set m7_offset [expr {double($x - $core_left) / $dbu}]

# Put a strap pair on every fourth free track pair
# M7 is 12.5 ohm/um at its one-track width, and with a pair every 42 tracks
# the drop along the straps to the feed points above the plane buffer SRAMs
# reached 4%. No signal routes on M7, so a pair every 12 tracks costs no
# routing.
set m7_pitch [expr {12.0 * $track_pitch / $dbu}]

# Standard-cell grid, with its M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts as the deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memory grid from the macros' M4 rails up to M6
# The M5 straps start 1 um in, because a strap at the halo's edge meets the
# ends of the M4 rails, where no via fits. The M6 straps stand twice as dense
# as the core's: at the core's pitch, VSS at the plane buffer SRAMs dropped
# 4%, mostly in the M6 spread between the M5 straps and the M7 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
