# Hand-off views of one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
suppress_message STA 1212

proc progress {message} {
  puts "handoff $::corner: $message"
  flush stdout
}

# Read the corner's libraries and the final database
set stream [open $::env(HANDOFF_LIBS)]
set libraries [split [string trim [read $stream]] \n]
close $stream
progress "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}
progress "reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)

# Extract with the platform's rules and via resistances, as the flow's final stage does
progress "extracting with $::env(HANDOFF_RCX)"
source $::env(HANDOFF_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX)
write_spef $::env(HANDOFF_SPEF)

# Constrain, then read the parasitics
# The SPEF is read after the SDC. Net models reduced while the SDC asks for
# clock arrivals keep any port load, and the model would then count the load
# in its clock-to-output arcs and again in their load tables.
progress "reading $::env(HANDOFF_SDC)"
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Write the timing model
set model $::env(HANDOFF_LIBERTY).model
progress "writing the timing model"
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $model

# Add the header and end the area line
# write_timing_model leaves the semicolon off the cell's area attribute,
# which strict Liberty readers refuse.
set stream [open $model]
set text [read $stream]
close $stream
if {[regsub {(\n\s*area\s*:\s*[-0-9.eE+]+)[ \t]*\n} $text "\\1 ;\n" text] != 1} {
  error "no area line to end in $model"
}
set stream [open $::env(HANDOFF_LIBERTY) w]
puts $stream "/* $::env(HANDOFF_HEADER) */"
puts -nonewline $stream $text
close $stream
file delete $model
progress "wrote $::env(HANDOFF_LIBERTY) and $::env(HANDOFF_SPEF)"
