# =================================================================
# eco_check.tcl  slew and slack of one corner after an ECO
# =================================================================
# Loaded by load_corner.tcl. The session stops with an error when a pin
# breaks its slew limit, when the worst setup or hold slack falls below
# CHECK_SLACK_FLOOR_PS, or when either falls more than
# CHECK_SLACK_LOSS_PS below the figures in CHECK_REFERENCE.

source $::env(FLOW_SCRIPTS)/load_corner.tcl

set floor_ps $::env(CHECK_SLACK_FLOOR_PS)
set corner   $::env(SESSION_CORNER)

# Slew limits
report_check_types -max_slew -violators
set slew_violators [sta::max_slew_violation_count]

# Setup and hold
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
set setup_ps [sta::format_time [sta::worst_slack_cmd max] 2]
set hold_ps  [sta::format_time [sta::worst_slack_cmd min] 2]
set setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 2]
set hold_tns_ps  [sta::format_time [sta::total_negative_slack_cmd min] 2]

set header [format "%-8s %-14s %-12s %-12s %-12s %-12s" \
              corner slew_violators setup_ps hold_ps setup_tns_ps hold_tns_ps]
set values [format "%-8s %-14d %-12s %-12s %-12s %-12s" \
              $corner $slew_violators $setup_ps $hold_ps $setup_tns_ps $hold_tns_ps]
puts $header
puts $values

# Figures for later comparison
if { $::env(CHECK_FIGURES) != "" } {
  set stream [open $::env(CHECK_FIGURES) w]
  puts $stream $header
  puts $stream $values
  close $stream
}

set failures {}
if { $slew_violators > 0 } {
  lappend failures "$slew_violators pins over their slew limit"
}
foreach {name slack} [list setup $setup_ps hold $hold_ps] {
  if { ![string is double -strict $slack] } {
    lappend failures "no $name slack ($slack)"
  } elseif { $slack < $floor_ps } {
    lappend failures "$name slack $slack ps below $floor_ps ps"
  }
}

# Reference figures, e.g. those of the database before the ECO
set reference $::env(CHECK_REFERENCE)
if { $reference != "" } {
  set loss_ps $::env(CHECK_SLACK_LOSS_PS)
  if { ![file readable $reference] } {
    lappend failures "reference $reference is missing"
  } else {
    set stream [open $reference]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    lassign [lindex $lines 1] reference_corner - reference_setup reference_hold
    if { [llength $lines] != 2 || $reference_corner != $corner
         || ![string is double -strict $reference_setup]
         || ![string is double -strict $reference_hold] } {
      lappend failures "reference $reference does not hold figures of $corner"
    } else {
      puts [format "%-8s %-14s %-12s %-12s" reference - $reference_setup $reference_hold]
      foreach {name slack base} [list setup $setup_ps $reference_setup hold $hold_ps $reference_hold] {
        if { [string is double -strict $slack] && $slack < $base - $loss_ps } {
          lappend failures "$name slack $slack ps more than $loss_ps ps below the reference $base ps"
        }
      }
    }
  }
}

if { [llength $failures] > 0 } {
  utl::error FLW 797 "ECO check at $corner failed: [join $failures {, }]."
}
utl::info FLW 796 "ECO check at $corner passed."
