# =================================================================
# eco_timing.tcl  setup and hold repair on the routed database
# =================================================================
# The routed database, named and extracted by eco_extract.tcl, is read
# with its SPEF at every corner. Where setup or hold misses remain,
# repair_timing works on those paths, the new and changed cells are
# legalized, and only the nets whose pins were added, moved or resized
# lose their wires and are routed again, while all other wiring is held
# (eco_procs.tcl). With no miss, the database is written unchanged. No
# database is written after extract_parasitics in the same session,
# since extraction rewrites the wires (see eco_extract.tcl).

source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(FLOW_SCRIPTS)/report_corners.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE_NAME) $::env(ECO_SDC_NAME)
# Power vias that stand out of their straps on the level's upper grid
# layers (ECO_POWER_VIA_LAYERS, where the level has them)
if { [info exists ::env(ECO_POWER_VIA_LAYERS)] && $::env(ECO_POWER_VIA_LAYERS) != "" } {
  remove_stray_power_vias $::env(ECO_POWER_VIA_LAYERS)
}
source $::env(FASTROUTE_TCL)
# The level's own global-routing setup, where it has one
if { [info exists ::env(GLOBAL_ROUTE_BANKS_TCL)] } {
  source $::env(GLOBAL_ROUTE_BANKS_TCL)
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

proc read_extracted { spef } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

read_extracted $::env(ECO_SPEF)
# Constraints that the level adds for this repair only (ECO_SDC_EXTRA)
if { [env_var_exists_and_non_empty ECO_SDC_EXTRA] } {
  source $::env(ECO_SDC_EXTRA)
}
report_corner_slack eco_before

set setup_worst [worst max]
set hold_worst  [worst min]
utl::info FLW 770 [format "Extracted worst slack: setup %.1f ps, hold %.1f ps." $setup_worst $hold_worst]

# With nothing routed here, the count that a later route ECO reads is 0.
# A level that balances its clock here (ECO_CLOCK_TCL) always goes on.
set clock_balance [env_var_exists_and_non_empty ECO_CLOCK_TCL]
if { $setup_worst >= 0 && $hold_worst >= 0 && !$clock_balance } {
  utl::info FLW 772 "Router violations after the timing ECO: 0"
  write_db $::env(ECO_DB)
  exit
}
# A pass that may stay dirty (ECO_TIMING_REPAIR = 0) writes the database
# with the misses above left as they are.
if { [info exists ::env(ECO_TIMING_REPAIR)] && !$::env(ECO_TIMING_REPAIR) } {
  utl::warn FLW 775 [format "Timing misses kept unrepaired (ECO_TIMING_REPAIR = 0): setup %.1f ps, hold %.1f ps." \
                       $setup_worst $hold_worst]
  utl::info FLW 772 "Router violations after the timing ECO: 0"
  write_db $::env(ECO_DB)
  exit
}

# -----------------------------------------------------------------
# Repair
# -----------------------------------------------------------------

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The level's clock balance, ahead of the repair, so that the repair
# sees the clock as it will be and the new cells are placed and routed
# with the repair's own. ECO_CLOCK_TCL may name several scripts, which
# run in their order.
if { $clock_balance } {
  foreach clock_script $::env(ECO_CLOCK_TCL) {
    source $clock_script
  }
  set setup_worst [worst max]
  utl::info FLW 929 [format "Worst slack after the clock balance: setup %.1f ps, hold %.1f ps." \
                       $setup_worst [worst min]]
}

# Slew and capacitance on the extracted wires, where the level asks for
# it (ECO_REPAIR_DESIGN = 1): sign-off read 58 pins of top-r10 over the
# Liberty's 320 ps limit at SS, on long nets of the response hub that
# the flow's repairs had judged on estimates
if { [env_var_equals ECO_REPAIR_DESIGN 1] } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  utl::info FLW 930 [format "Worst slack after repair_design: setup %.1f ps, hold %.1f ps." [worst max] [worst min]]
}

set margins [list -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)]
if { $setup_worst < 0 } {
  repair_timing -setup -repair_tns 100 {*}$margins -verbose
}
# Delay cells that the level frees for hold repair, where it names them,
# only now: freed before repair_design, they served it as repeaters, and
# in the clock-balanced pass of top-r10 an HB1xp67 drove 21.8 fF of a
# request input's wire at 514 ps of slew (-145.9 ps of setup, extracted)
if { [env_var_exists_and_non_empty HOLD_DELAY_CELLS] } {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
# A level may repair hold with delay cells at the endpoints alone
# (ECO_HOLD_AT_ENDPOINTS = 1). The resizer's hold repair sees no wire on
# the nets that it makes, since only the extracted nets have parasitics,
# and it put its buffers at the driving end of long nets: in the
# clock-balanced passes of top-r10, 421 and 424 of them left -121.2 to
# -145.9 ps of setup once routed and extracted, an HB4xp67 beside a
# request input driving 20 fF of wire at 484 ps of slew.
set at_endpoints [env_var_equals ECO_HOLD_AT_ENDPOINTS 1]
set hold_margin 0
if { $at_endpoints } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  repair_timing -hold {*}$margins -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
}

# Endpoints that the hold repair left (RSZ-0064), or all endpoints short
# of the margin where the level repairs hold at the endpoints, get delay
# cells of their own next to them, in up to three rounds, where their
# setup slack allows it
set delay_cell [expr { [info exists ::env(ECO_HOLD_DELAY_CELL)] ? $::env(ECO_HOLD_DELAY_CELL) : "HB2xp67_ASAP7_75t_R" }]
for { set round 1 } { $round <= 3 && [worst min] < $hold_margin } { incr round } {
  if { [insert_hold_delay_cells $delay_cell $hold_margin 60 eco_hold_r$round] == 0 } {
    break
  }
}
utl::info FLW 776 [format "Worst slack after repair: setup %.1f ps, hold %.1f ps." [worst max] [worst min]]

# Cells that the repair left alone keep their place while the new and
# resized ones are legalized among them
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED"
       && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every cell that is new, moved or of another master
set changed [dict create]
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] location master
    if { $location == [$inst getLocation] && $master == [[$inst getMaster] getName] } {
      continue
    }
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed [$net getName] $net
    }
  }
}
# Neighbours of the changed cells are freed as well, within
# ECO_TIMING_NEIGHBOUR_UM, where the level asks for it: routed among
# held neighbours, top-r10's 840 changed nets kept 33 shorts in the
# spine.
if { [env_var_exists_and_non_empty ECO_TIMING_NEIGHBOUR_UM] && $::env(ECO_TIMING_NEIGHBOUR_UM) > 0 } {
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] location master
      if { $location == [$inst getLocation] && $master == [[$inst getMaster] getName] } {
        continue
      }
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set neighbours [nets_near_boxes $block $boxes $::env(ECO_TIMING_NEIGHBOUR_UM)]
  set freed 0
  dict for {name net} $neighbours {
    if { ![dict exists $changed $name] } {
      dict set changed $name $net
      incr freed
    }
  }
  utl::info FLW 941 "$freed neighbour nets within $::env(ECO_TIMING_NEIGHBOUR_UM) um of the changed cells freed for the route."
}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 771 "$touched cells new, moved or resized; routing [dict size $changed] nets again."

# The new cells' incremental route may end congested in the spine, as
# top-r11's timing ECO did (GRT-0116 with 452 changed cells); the result
# is kept and said loudly, and the detailed route and the route ECO after
# it decide.
set congestion $::env(REPORTS_DIR)/congestion_eco_timing.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if { [file exists $congestion] && [file size $congestion] > 0 } {
  utl::warn FLW 945 "Global routing is congested after the timing ECO's cells, see $congestion."
}

# A level that routes the whole block again after this ECO
# (ECO_TIMING_ROUTE = 0, eco_reroute.tcl) writes the database here, with
# the changed nets unrouted; their slack is read after that route.
if { [env_var_equals ECO_TIMING_ROUTE 0] } {
  utl::info FLW 940 "[dict size $changed] nets left unrouted for the reroute stage (ECO_TIMING_ROUTE = 0)."
  write_db $::env(ECO_DB)
  exit
}

# -----------------------------------------------------------------
# Detailed route of the changed nets
# -----------------------------------------------------------------

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# A pass that may stay dirty (ECO_KEEP_VIOLATIONS = 1) bounds the route
# of the changed nets to DETAILED_ROUTE_END_ITERATION: on top-r8, whose
# route kept 199 violations, it still read 27 after 15 iterations.
set keep_violations [expr { [info exists ::env(ECO_KEEP_VIOLATIONS)] && $::env(ECO_KEEP_VIOLATIONS) }]
if { $keep_violations && [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  append route_args " -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)"
}
set drc_report $::env(REPORTS_DIR)/5_3_eco_timing_drc.rpt
file delete -force $drc_report

clear_pin_access $block
# Incremental global routing gives guides only to the nets that the
# repair itself changed, not to the nets of resized cells, so global
# routing runs again on the nets to route, with every other one held as
# a special net (on the bank's final database, eight such nets were left
# without a guide and unrouted). With ECO_TIMING_HOLD = 0 nothing is
# held: global routing gives every net its guides again, and the
# detailed router routes the nets without wires and may move the routed
# ones around them.
if { [env_var_equals ECO_TIMING_HOLD 0] } {
  set held {}
} else {
  set held [hold_routed_nets $block $changed]
}
global_route
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
release_held_nets $held

set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  clear_pin_access $block
  set held [hold_routed_nets $block {}]
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
  release_held_nets $held
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_timing_antennas.log

set remaining 0
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr remaining
    }
  }
  close $stream
}
utl::info FLW 772 "Router violations after the timing ECO: $remaining"
if { $remaining > 0 && $keep_violations } {
  utl::warn FLW 905 "$remaining router violations kept after the timing ECO (ECO_KEEP_VIOLATIONS = 1), see $drc_report."
} elseif { $remaining > 0 } {
  write_db [file rootname $::env(ECO_DB)]-failed.odb
  utl::error FLW 773 "$remaining router violations remain, see $drc_report."
}
if { ![design_is_routed -verbose] } {
  write_db [file rootname $::env(ECO_DB)]-failed.odb
  utl::error FLW 774 "The design has unrouted nets after the timing ECO."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
write_db $::env(ECO_DB)

# Slack of the new routing, extracted again after the database is
# written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_3_eco_timing_after.spef]
write_spef $spef
read_extracted $spef
report_corner_slack eco_after
