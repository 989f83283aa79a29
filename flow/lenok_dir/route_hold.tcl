# =================================================================
# route_hold.tcl  hold left after the repair with global-routing parasitics
# =================================================================
# The flow repairs setup and hold after global routing. On top-r7b that
# repair stopped with RSZ-0064 and left -17.1 ps of hold at FF on the
# data inputs of one response-hub slot, driven straight from bank 1's
# response outputs, where the setup slack is 910 ps. Every endpoint still
# under GRT_HOLD_MARGIN at any corner, with at least GRT_HOLD_MIN_SETUP
# of setup slack, gets a delay cell of its own (insert_hold_delay_cells
# in eco_procs.tcl), in up to three rounds. The new cells are legalized
# and their nets routed globally, and the route guides are written again.
# The slack of every corner is then reported, as global_route_slack.tcl
# does for the bank.

source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(FLOW_SCRIPTS)/report_corners.tcl

set hold_cell  [expr { [info exists ::env(GRT_HOLD_DELAY_CELL)] ? $::env(GRT_HOLD_DELAY_CELL) : "HB2xp67_ASAP7_75t_R" }]
set hold_margin [expr { [info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 5 }]
set min_setup  [expr { [info exists ::env(GRT_HOLD_MIN_SETUP)] ? $::env(GRT_HOLD_MIN_SETUP) : 60 }]

set inserted 0
for { set round 1 } { $round <= 3 && [worst min] < $hold_margin } { incr round } {
  utl::info FLW 902 [format "Hold after the flow's repair: %.1f ps (round %d)." [worst min] $round]
  global_route -start_incremental
  set count [insert_hold_delay_cells $hold_cell $hold_margin $min_setup grt_hold_r$round]
  detailed_placement
  # A congested result is written rather than lost, and said loudly:
  # detailed routing is not to start on it
  set congestion $::env(REPORTS_DIR)/congestion_post_hold_cells_r$round.rpt
  file delete -force $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  if { [file exists $congestion] && [file size $congestion] > 0 } {
    utl::warn FLW 904 "Global routing is congested after the delay cells of round $round, see $congestion."
  }
  estimate_parasitics -global_routing
  incr inserted $count
  if { $count == 0 } {
    break
  }
}
# Hold of the paths from the banks' outputs, with margin
# On top-r16 the response hub's slot registers that bank 5's response
# outputs feed straight read -12.2 ps of hold at FF in sign-off and
# -17.9 ps in flat timing, where this stage had them above its 5 ps
# margin after the flow's repair to 10 ps. The banks' output hold
# budgets of 0 were missed at 197 ports in func at FF, by up to 34.3 ps.
# Endpoints that a bank output drives straight get delay cells of their
# own until they reach GRT_BANK_HOLD_MARGIN at every corner, in up to
# three rounds, where their setup slack allows it.
set bank_margin [expr { [info exists ::env(GRT_BANK_HOLD_MARGIN)] ? $::env(GRT_BANK_HOLD_MARGIN) : 0 }]
set bank_inserted 0
for { set round 1 } { $bank_margin > 0 && $round <= 3 } { incr round } {
  global_route -start_incremental
  set count [insert_hold_delay_cells $hold_cell $bank_margin $min_setup grt_bank_hold_r$round 1]
  detailed_placement
  set congestion $::env(REPORTS_DIR)/congestion_post_bank_hold_r$round.rpt
  file delete -force $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  if { [file exists $congestion] && [file size $congestion] > 0 } {
    utl::warn FLW 973 "Global routing is congested after the bank outputs' delay cells of round $round, see $congestion."
  }
  estimate_parasitics -global_routing
  incr bank_inserted $count
  incr inserted $count
  if { $count == 0 } {
    break
  }
}
utl::info FLW 974 [format "%d delay cells for the banks' outputs (margin %s ps); worst slack: setup %.1f ps, hold %.1f ps." \
                     $bank_inserted $bank_margin [worst max] [worst min]]
if { $inserted > 0 } {
  check_placement -verbose
  write_guides $::env(RESULTS_DIR)/route.guide
}
# Response hub setup margin of the flow's SDC, which detailed routing
# and the ECOs must not see
utl::info FLW 942 [format "Worst setup slack with the response hub's margin: %.1f ps." [worst max]]
set hub_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if { [string match u_response_hub.* [get_full_name $pin]] } {
    lappend hub_clock_pins $pin
  }
}
if { $hub_clock_pins != {} } {
  unset_clock_uncertainty -setup $hub_clock_pins
}
# AHB outputs' hold with margin
# In shift mode the AHB outputs are launched by the register tree and
# held against the core tree's mean register arrival (the flow's SDC).
# On release 1.0's top the global-routing estimate read these paths 42
# to 48 ps kinder than extraction (its fabric_clk port net estimated at
# 23.4 fF against 9.7 fF extracted, the delay cells' nets about twice
# their extracted load), and sign-off read -12.9 ps at ahb_hrdata[16].
# With that margin in the flow's SDC, the flow's own repair stopped
# early (RSZ-0064) and left other endpoints short, so the outputs are
# repaired here on their own: the minimum output delay takes the margin,
# hold is repaired to 0, and the new cells are legalized and routed. The
# margin stays in the stage's SDC, so that the timing ECO holds these
# outputs to it on the extracted wires as well: on top-r14 the flow's
# extraction read ahb_hrdata[29] at -21.7 ps without the margin and
# sign-off -28.1 ps. The final report reads these outputs against it.
if { ![info exists ::core_ports] } {
  utl::error FLW 964 "The flow's SDC was not read here: no core_ports."
}
set ahb_margin  $::env(GRT_AHB_HOLD_MARGIN)
# The scan outputs take the same margin: sign-off on top-r15 read -9.4 ps
# of output hold in shift at FF at scan_out[11], the register chain's
# output, which the register tree launches as it does the AHB outputs.
set ahb_outputs [get_ports -filter "direction == output" {ahb_* scan_out*}]
proc ahb_hold_worst { ports } {
  set path [lindex [find_timing_paths -to $ports -path_delay min -sort_by_slack] 0]
  return [expr { [get_property $path slack] * 1.0 }]
}
set ahb_before [ahb_hold_worst $ahb_outputs]
set_output_delay {*}$::core_ports -min -add_delay [expr { -$ahb_margin }] $ahb_outputs
set ahb_short [ahb_hold_worst $ahb_outputs]
if { $ahb_short < 0 } {
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  detailed_placement
  set congestion $::env(REPORTS_DIR)/congestion_post_ahb_hold.rpt
  file delete -force $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  if { [file exists $congestion] && [file size $congestion] > 0 } {
    utl::warn FLW 966 "Global routing is congested after the AHB outputs' hold repair, see $congestion."
  }
  estimate_parasitics -global_routing
  check_placement -verbose
  write_guides $::env(RESULTS_DIR)/route.guide
}
utl::info FLW 965 [format "AHB output hold: %.1f ps; with the %s ps margin %.1f ps before its repair, %.1f ps after." \
                     $ahb_before $ahb_margin $ahb_short [ahb_hold_worst $ahb_outputs]]

utl::info FLW 903 [format "%d delay cells after global routing; worst slack: setup %.1f ps, hold %.1f ps." \
                     $inserted [worst max] [worst min]]
report_corner_slack global_route
# The worst setup endpoints, so that the stage's log names them
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# Core clock at the top's registers with global-routing parasitics, the
# latest of the loaded corners, against the clock report's limit
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { ![string match u_bank* [get_full_name $pin]] } {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if { $arrivals == {} } {
  utl::error FLW 969 "No top register clock pin to report."
}
set arrivals [lsort -real -index 0 $arrivals]
set over 0
foreach entry $arrivals {
  if { [lindex $entry 0] > $::env(CLOCK_INSERTION_LIMIT_PS) } {
    incr over
  }
}
utl::info FLW 970 [format "Top registers' clock after global routing: %d pins, %.1f to %.1f ps (latest %s), %d over %s ps." \
  [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals end 1] \
  $over $::env(CLOCK_INSERTION_LIMIT_PS)]

# The same by top instance, so that the log shows which part of the top
# sits late
set by_part [dict create]
foreach entry $arrivals {
  dict lappend by_part [lindex [split [lindex $entry 1] .] 0] [lindex $entry 0]
}
dict for {part values} $by_part {
  set values [lsort -real $values]
  utl::info FLW 972 [format "  %-28s %5d pins, %.1f to %.1f ps, mean %.1f ps." $part [llength $values] \
    [lindex $values 0] [lindex $values end] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
}

# The trunk's nets go to their wide layers (route_trunk.tcl), after
# every global route of this stage
source $::env(ROUTE_TRUNK_TCL)
write_guides $::env(RESULTS_DIR)/route.guide
