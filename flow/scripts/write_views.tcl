# =================================================================
# write_views.tcl  Liberty timing view of a routed block, one corner
# =================================================================
# Loaded by load_corner.tcl with the SDC that leaves out the ports'
# driving cell, because write_timing_model would count that cell into
# every arc.

source $::env(FLOW_SCRIPTS)/load_corner.tcl

# The model holds the network latency only, not the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_FILE)
utl::info FLW 795 "Wrote $::env(VIEW_FILE) at corner $::env(SESSION_CORNER)."

# Transition limit of the kit's cells
# The model carries no slew limit, so the level above would leave the
# block's inputs unchecked: on routed top-r10c 662 bank inputs were
# driven with more than the kit's 320 ps, up to 670 ps. The kit's own
# default is written into the model's header.
set stream [open $::env(VIEW_FILE)]
set text [read $stream]
close $stream
set limit_ps 320
if { ![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition : $limit_ps;" text] } {
  utl::error FLW 796 "No time_unit of 1ps in $::env(VIEW_FILE) to place the transition limit after."
}
set stream [open $::env(VIEW_FILE) w]
puts -nonewline $stream $text
close $stream
utl::info FLW 797 "Default transition limit of $limit_ps ps written into $::env(VIEW_FILE)."
