# =================================================================
# eco_drc.tcl  reroute the nets around detailed-route violations
# =================================================================
# Detailed routing of the top stops at a fixed iteration with a few
# violations left in the crowded spine. The nets named in each remaining
# violation, and every net with metal within ECO_WINDOW_UM of one, lose
# their wires and are routed again while all other wiring is held.
#
# The same script runs a second time on the timing ECO's database, when
# that ECO's own route kept violations (ECO_KEEP_VIOLATIONS = 1): its
# log then gives the count on an FLW-0772 line and its report lists
# them. The nets that the timing ECO held have no route guides left,
# so the nets to route take those of the flow's routed database
# (ECO_GUIDE_DB).

source $::env(FLOW_SCRIPTS)/eco_procs.tcl

# -----------------------------------------------------------------
# Violations left by the flow's detailed route
# -----------------------------------------------------------------
# The router writes its report only when violations remain, so the
# count comes from the last DRT-0199 line of the stage's log, and the
# report must list exactly that many.

set stream [open $::env(ECO_ROUTE_LOG)]
set route_log [read $stream]
close $stream
set counts [regexp -all -inline \
              {(?:Number of violations =|Router violations after the timing ECO:) (\d+)} $route_log]
if { [llength $counts] == 0 } {
  utl::error FLW 780 "No violation count in $::env(ECO_ROUTE_LOG)."
}
set expected [lindex $counts end]

# Violations of a router report, as dicts of type, nets and box
proc read_violations { report } {
  set violations {}
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set current {}
  foreach line $lines {
    set line [string trim $line]
    if { $line == "" } {
      continue
    }
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set current [dict create type $type nets {}]
    } elseif { [regexp {^srcs: (.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match "net:*" $source] } {
          dict lappend current nets [string range $source 4 end]
        }
      }
    } elseif { [regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
                  $line -> x0 y0 x1 y1 layer] } {
      dict set current box [list $x0 $y0 $x1 $y1]
      lappend violations $current
    } else {
      utl::error FLW 781 "Unparsed line in $report: $line"
    }
  }
  return $violations
}

set violations {}
if { $expected > 0 } {
  set violations [read_violations $::env(ECO_DRC_REPORT)]
}
if { [llength $violations] != $expected } {
  utl::error FLW 782 "$::env(ECO_DRC_REPORT) lists [llength $violations] violations, the log $expected."
}
utl::info FLW 783 "$expected violations from detailed routing."

# A pass that is allowed to stay dirty (ECO_KEEP_VIOLATIONS = 1) keeps
# the flow's routing as it is, violations and all, so that the finishing
# stages and sign-off run on it; the count stands in the log.
if { $expected > 0 && [info exists ::env(ECO_KEEP_VIOLATIONS)] && $::env(ECO_KEEP_VIOLATIONS) } {
  utl::warn FLW 776 "$expected router violations kept unrepaired (ECO_KEEP_VIOLATIONS = 1)."
  file copy -force $::env(ECO_SOURCE_DB) $::env(ECO_DB)
  # The copy keeps the source's date, which make would take as out of date
  file mtime $::env(ECO_DB) [clock seconds]
  exit
}

# -----------------------------------------------------------------
# Routed database
# -----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(FASTROUTE_TCL)
# The level's own global-routing setup, where it has one
if { [info exists ::env(GLOBAL_ROUTE_BANKS_TCL)] } {
  source $::env(GLOBAL_ROUTE_BANKS_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if { $expected == 0 } {
  write_db $::env(ECO_DB)
  exit
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------
# The nets named in the violations, and every routed net with metal
# within window_um of one, as a dict of name and net

proc nets_near_violations { block violations window_um } {
  set dbu [$block getDbUnitsPerMicron]
  set reroute {}
  set boxes {}
  set window [expr { round($window_um * $dbu) }]
  foreach violation $violations {
    foreach name [dict get $violation nets] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      # The report drops the escapes of a hierarchical name's brackets
      if { $net == "NULL" } {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if { $net == "NULL" } {
        utl::error FLW 784 "Net $name of a violation is not in the database."
      }
      if { [routed_net $net] } {
        dict set reroute [$net getName] $net
      }
    }
    lassign [dict get $violation box] x0 y0 x1 y1
    lappend boxes [list [expr { round($x0 * $dbu) - $window }] [expr { round($y0 * $dbu) - $window }] \
                        [expr { round($x1 * $dbu) + $window }] [expr { round($y1 * $dbu) + $window }]]
  }

  set wire_path  [odb::dbWirePath]
  set wire_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { ![routed_net $net] || [dict exists $reroute [$net getName]] } {
      continue
    }
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    set near 0
    while { !$near && [$shapes getNextPath $wire_path] } {
      while { !$near && [$shapes getNextShape $wire_shape] } {
        set shape [$wire_shape cget -shape]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if { [$shape xMax] > $x0 && [$shape xMin] < $x1
               && [$shape yMax] > $y0 && [$shape yMin] < $y1 } {
            set near 1
            break
          }
        }
      }
    }
    if { $near } {
      dict set reroute [$net getName] $net
    }
  }
  return $reroute
}

# A routing rule that the level replaces before detailed routing
# (ECO_NDR_REPLACE, "old new") may remain on a net that a repair split
# off and named apart: in top-r10 one net of the trunk's old rule, cut
# from the trunk to feed late clock gates, kept double width and left
# the route's last three Rect Only violations. Such nets take the new
# rule and are routed again.
set renamed {}
if { [info exists ::env(ECO_NDR_REPLACE)] && $::env(ECO_NDR_REPLACE) != "" } {
  lassign $::env(ECO_NDR_REPLACE) old_rule new_rule
  set rule [$block findNonDefaultRule $new_rule]
  if { $rule == "NULL" } {
    utl::error FLW 914 "Routing rule $new_rule of ECO_NDR_REPLACE is not in the database."
  }
  foreach net [$block getNets] {
    set current [$net getNonDefaultRule]
    if { $current != "NULL" && [$current getName] == $old_rule } {
      $net setNonDefaultRule $rule
      if { [routed_net $net] } {
        dict set renamed [$net getName] $net
      }
      utl::info FLW 915 "[$net getName] takes routing rule $new_rule instead of $old_rule."
    }
  }
}


# -----------------------------------------------------------------
# Detailed route, in rounds
# -----------------------------------------------------------------
# Each round routes the nets around the violations left by the one
# before it (the flow's or the timing ECO's route for the first) with
# every other net held, within a window that grows by ECO_WINDOW_UM a
# round, so that a later round frees nets that an earlier one held. Up
# to ECO_ROUNDS rounds run, each stopped after ECO_ROUND_ITERATIONS
# iterations where that is set. On the timing ECO's database of top-r10
# one round of 2,301 nets read 10,345, 2,931, 2,442, 560, 316, 226, 153,
# 150 and 93 violations in its first nine iterations, and its tenth, the
# first on stubborn tiles, had not ended after ten minutes.

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set stem [expr { [info exists ::env(ECO_DRC_STEM)] ? $::env(ECO_DRC_STEM) : "5_4_eco_drc" }]
set drc_report $::env(REPORTS_DIR)/$stem.rpt
set rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1 }]
set guide_db [expr { [info exists ::env(ECO_GUIDE_DB)] ? $::env(ECO_GUIDE_DB) : "" }]

for { set round 1 } { $round <= $rounds } { incr round } {
  set reroute [nets_near_violations $block $violations [expr { $round * $::env(ECO_WINDOW_UM) }]]
  dict for {name net} $renamed {
    if { [routed_net $net] } {
      dict set reroute $name $net
    }
  }
  set renamed {}
  dict for {name net} $reroute {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 785 "Round $round: routing [dict size $reroute] nets again: [lsort [dict keys $reroute]]"
  if { $round == 1 } {
    global_route -end_incremental
  }
  # Nets that an earlier ECO held may have no guides left (eco_procs.tcl)
  restore_route_guides $block $reroute $guide_db

  set round_args $route_args
  if { [info exists ::env(ECO_ROUND_ITERATIONS)] && $::env(ECO_ROUND_ITERATIONS) != "" } {
    append round_args " -droute_end_iter $::env(ECO_ROUND_ITERATIONS)"
  }
  file delete -force $drc_report
  clear_pin_access $block
  set held [hold_routed_nets $block $reroute]
  detailed_route -output_drc $drc_report -verbose 1 {*}$round_args
  release_held_nets $held

  set violations {}
  if { [file exists $drc_report] } {
    set violations [read_violations $drc_report]
  }
  utl::info FLW 931 "Round $round: [llength $violations] router violations left."
  if { [llength $violations] == 0 } {
    break
  }
}

# Antenna repair, as the flow's routing step
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  clear_pin_access $block
  set held [hold_routed_nets $block {}]
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
  release_held_nets $held
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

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
utl::info FLW 779 "Router violations after the ECO: $remaining"
# ECO_KEEP_REMAINING = 1 writes the database with what the rounds left,
# for a pass that may stay dirty; the count stands in the log
if { $remaining > 0 && [info exists ::env(ECO_KEEP_REMAINING)] && $::env(ECO_KEEP_REMAINING) } {
  utl::warn FLW 932 "$remaining router violations kept after the route ECO's rounds (ECO_KEEP_REMAINING = 1), see $drc_report."
} elseif { $remaining > 0 } {
  write_db [file rootname $::env(ECO_DB)]-failed.odb
  utl::error FLW 778 "$remaining router violations remain, see $drc_report."
}
if { ![design_is_routed -verbose] } {
  write_db [file rootname $::env(ECO_DB)]-failed.odb
  utl::error FLW 777 "The design has unrouted nets after the ECO."
}

# -----------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
write_db $::env(ECO_DB)
