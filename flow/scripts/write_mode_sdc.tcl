# =================================================================
# write_mode_sdc.tcl  standalone SDC of one mode from a routed block
# =================================================================
# Reads MODE_DB at every corner of CORNERS with the parasitics of
# MODE_SPEFS ("corner file" pairs), then the mode's own SDC with the
# tree taken as built. That SDC sources the sign-off helpers, which place
# each port budget at the register clock pin nearest the mean arrival at
# every corner loaded. The timer writes the constraints back as plain
# commands with that pin as -reference_pin, whose arrival each reader
# then computes at its own corner, so the file needs no helper.
# MODE_FIGURES receives the worst slack of each corner under the mode's
# own SDC, for comparison with a reading of the written file.

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(MODE_DB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

foreach {corner spef} $::env(MODE_SPEFS) {
  read_spef -corner $corner $spef
}

write_sdc -no_timestamp $::env(MODE_SDC_FILE)
utl::info FLW 951 "Wrote $::env(MODE_SDC_FILE) from [file tail $::env(MODE_SDC)]."

# Worst slack in ps, in the layout of the final report's corner lines
set line [format "%-12s" [file rootname [file tail $::env(MODE_SDC)]]]
foreach scene [sta::scenes] {
  set found [sta::find_scene $scene]
  append line [format "  %s setup %9.2f hold %9.2f" $scene \
                 [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
}
utl::info FLW 952 "Slack in ps: $line"
set figures [open $::env(MODE_FIGURES) w]
puts $figures $line
close $figures
