# Clock balance on extracted parasitics

# Take links out of the aclk delay chain while aclk leads
# The chain at the aclk port was sized on estimated wires, and the extracted
# clk tree comes out faster than estimated. A link is taken out while aclk's
# mean register arrival at SS is later than clk's by more than half a link.
set delay_links [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match clkbuf_aclk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set lead [expr {[mean_clock_arrival aclk slow] - [mean_clock_arrival clk slow]}]
set link ""
set removed_links 0
puts [format "aclk leads clk by %.1f ps at SS, with %d delay links" $lead [llength $delay_links]]
while {[llength $delay_links] > 1 && ($link eq "" ? $lead > 10.0 : $lead > $link / 2.0)} {
  remove_buffers [lindex $delay_links end]
  set delay_links [lrange $delay_links 0 end-1]
  incr removed_links
  set previous $lead
  set lead [expr {[mean_clock_arrival aclk slow] - [mean_clock_arrival clk slow]}]
  if {$link eq ""} {
    set link [expr {$previous - $lead}]
  }
  puts [format "Delay link taken out, aclk now leads by %.1f ps at SS" $lead]
}
puts [format "aclk leads clk by %.1f ps at SS and %.1f ps at FF, %d delay links taken out" \
  $lead [expr {[mean_clock_arrival aclk fast] - [mean_clock_arrival clk fast]}] $removed_links]
