# =================================================================
# eco_reroute.tcl  route the whole block again after the timing ECO
# =================================================================
# The timing ECO routes only the nets of its new, moved or resized
# cells, with every other net held as fixed metal. In the crowded spine
# of the top that route does not converge: top-r10's kept 33 shorts on
# M2 and M3 among the new hold buffers after 13 iterations, and top-r10b's
# second route ECO (held neighbours again) left 178 violations. The
# flow's own detailed route of the same placement, with every net free,
# ended with 3 violations that the route ECO cleared.
#
# This stage keeps the timing ECO's netlist and placement, removes the
# wires and route guides of every signal and clock net, and routes the
# block again as the flow's global and detailed route stages do: the
# level's global-routing setup (GLOBAL_ROUTE_BANKS_TCL, layer
# adjustments), pin access, global route with GLOBAL_ROUTE_ARGS, the
# trunk's wide layers (ROUTE_TRUNK_TCL), and detailed route with the
# flow's arguments, stopped at DETAILED_ROUTE_END_ITERATION. The flow's
# repairs after global routing are not run, so no cell changes here.
# A global route that ends congested stops the stage (GRT-0116): no
# detailed route starts on overflow. The violations that the detailed
# route leaves stand in this stage's log (DRT-0199) and in its report,
# from where the route ECO (eco_drc.tcl) takes them.

source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
# The constraints name the clocks, whose nets global routing takes first
# and on the clock layers (the flow's stage found 2,522 in top-r10)
read_sdc $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)
if { [env_var_exists_and_non_empty ROUTE_LAYER_ADJUSTMENTS] } {
  foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if { [env_var_exists_and_non_empty GLOBAL_ROUTE_BANKS_TCL] } {
  source $::env(GLOBAL_ROUTE_BANKS_TCL)
}

set block [ord::get_db_block]
remove_fillers

# -----------------------------------------------------------------
# Wires and guides off
# -----------------------------------------------------------------

set stripped 0
set nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr nets
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  $net clearGuides
}
if { $stripped == 0 } {
  utl::error FLW 933 "No routed net in $::env(ECO_SOURCE_DB)."
}
utl::info FLW 934 "Wires of $stripped of $nets signal and clock nets removed; every one is routed again."

# A net that still carries the rule that the level replaces before
# detailed routing takes the new one, as in the route ECO
if { [env_var_exists_and_non_empty ECO_NDR_REPLACE] } {
  lassign $::env(ECO_NDR_REPLACE) old_rule new_rule
  set rule [$block findNonDefaultRule $new_rule]
  if { $rule == "NULL" } {
    utl::error FLW 935 "Routing rule $new_rule of ECO_NDR_REPLACE is not in the database."
  }
  foreach net [$block getNets] {
    set current [$net getNonDefaultRule]
    if { $current != "NULL" && [$current getName] == $old_rule } {
      $net setNonDefaultRule $rule
      utl::info FLW 936 "[$net getName] takes routing rule $new_rule instead of $old_rule."
    }
  }
}

# -----------------------------------------------------------------
# Global route, as the flow's stage without its repairs
# -----------------------------------------------------------------

clear_pin_access $block
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
# The flow's default arguments where the level sets none
set grt_args "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"
if { [env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] } {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_reroute.rpt {*}$grt_args

# The trunk's nets to their wide layers
if { [env_var_exists_and_non_empty ROUTE_TRUNK_TCL] } {
  source $::env(ROUTE_TRUNK_TCL)
}

# -----------------------------------------------------------------
# Detailed route, with the flow's arguments
# -----------------------------------------------------------------

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_8_eco_reroute_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args

if { [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_8_eco_reroute_antennas.log

if { ![design_is_routed -verbose] } {
  write_db [file rootname $::env(ECO_DB)]-failed.odb
  utl::error FLW 937 "The design has unrouted nets after the reroute."
}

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
utl::info FLW 938 "Router violations after the reroute: $remaining"

# Fill and supplies, as after the timing ECO's own route: the route ECO
# writes a database without violations unchanged
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
write_db $::env(ECO_DB)
