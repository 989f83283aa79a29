# =================================================================
# cts_finish.tcl  macro clocks, port budgets and repair after the tree
# =================================================================
# Each macro that cts_setup.tcl took off the tree gets a branch of two
# CTS_MACRO_BUFFER cells: one beside the driver of the tree net that
# feeds it, so that the tree sees no long wire, and one beside the
# macro's clock pins, whose load is large. The feed is the tree net that
# brings the macro's clock nearest to the registers' mean arrival less
# CTS_MACRO_ADVANCE, judged on the placement estimates of a few trial
# feeds. The macros are clocked that much early because their inputs
# need 50 ps of hold, while their read paths have slack. Routed, the
# branches came out faster and the registers later than estimated, so
# the target is moved CTS_MACRO_ROUTE_SHIFT later to land at the
# advance once routed.
#
# The SDC named by TIMING_SDC_FILE is read again first, with the tree
# built, so that the port budgets count from the mean clock arrival at
# the registers. Setup and hold are then repaired at every corner.

source $::env(FLOW_SCRIPTS)/report_corners.tcl

# Buffer or inverter, from Liberty
proc repeater_kind { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if { $cell == {} } {
    return {}
  }
  if { [get_property $cell is_buffer] } {
    return buffer
  }
  if { [get_property $cell is_inverter] } {
    return inverter
  }
  return {}
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nets of the tree below a root net that carry the clock upright and
# are driven by a buffer, as {net x y}
proc upright_tree_nets { root } {
  set found {}
  set queue [list [list $root 0]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if { $kind == {} } {
        continue
      }
      if { [$iterm isOutputSignal] && !$inverted && $kind == "buffer" } {
        lappend found [list $net {*}[centre [$inst getBBox]]]
      }
      if { [$iterm isInputSignal] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] [expr { $inverted ^ ($kind == "inverter") }]]
          }
        }
      }
    }
  }
  return $found
}

# Latest arrival at an instance's pins
proc latest_arrival { inst_name pin_names } {
  set latest {}
  foreach pin_name $pin_names {
    set pin [sta::find_pin [string map {\\ {}} $inst_name]/$pin_name]
    set arrival [get_property $pin arrival_max_rise]
    if { $latest == {} || $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

# Buffer of CTS_MACRO_BUFFER at x y driving a new clock net of the
# given name. The buffer's name differs, because a cell and a net of one
# name clash in the Verilog netlist.
proc branch_buffer { name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }] \
                      [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return $buffer
}

# Branch input on a feed, beside the feed's driver
proc feed_branch { buffer feed } {
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation [expr { $x + [[[$iterm getInst] getMaster] getWidth] }] $y
    }
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $feed
    }
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Detached pins, grouped by macro
set pins_of [dict create]
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_of [list $inst_name $net_name] $pin_name
}

# A branch for each macro, first on the nearest tree net
set target [expr { [mean_clock_arrival [get_name [lindex [all_clocks] 0]] slow] - $::env(CTS_MACRO_ADVANCE) + $::env(CTS_MACRO_ROUTE_SHIFT) }]
set feeds_of [dict create]
set macros {}
set copies 0
dict for {key pin_names} $pins_of {
  lassign $key inst_name net_name
  if { ![dict exists $feeds_of $net_name] } {
    set feeds {}
    foreach entry [upright_tree_nets [$block findNet $net_name]] {
      lassign $entry feed feed_x feed_y
      foreach iterm [$feed getITerms] {
        if { [$iterm isOutputSignal] } {
          set arrival [latest_arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
      lappend feeds [list $feed $feed_x $feed_y $arrival]
    }
    dict set feeds_of $net_name $feeds
  }
  set inst [$block findInst $inst_name]
  set xs {}
  set ys {}
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]

  # Branch: a buffer at the feed, then one at the macro edge that
  # holds the pins
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] getWidth]
  if { $x - [$box xMin] < [$box xMax] - $x } {
    set pin_x [expr { [$box xMin] - $width }]
  } else {
    set pin_x [$box xMax]
  }
  set first [branch_buffer macro_clock_feed$copies $x $y]
  set last [branch_buffer macro_clock$copies $pin_x $y]
  foreach iterm [$last getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect [$block findNet macro_clock_feed$copies]
    }
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect [$block findNet macro_clock$copies]
  }

  # Feeds by distance
  set ranked {}
  foreach feed [dict get $feeds_of $net_name] {
    lassign $feed feed_net feed_x feed_y arrival
    lappend ranked [list [expr { abs($feed_x - $x) + abs($feed_y - $y) }] $feed_net $arrival]
  }
  set ranked [lsort -integer -index 0 $ranked]
  if { $ranked == {} } {
    utl::error FLW 782 "No tree net of $net_name to feed $inst_name."
  }
  feed_branch $first [lindex $ranked 0 1]
  lappend macros [list $inst_name $pin_names $first $ranked]
  incr copies
}
estimate_parasitics -placement

# Each branch tried on the feeds whose arrival, with the stage measured
# on the nearest one, lies nearest the target. The stage grows with the
# distance to the feed, so each trial is timed on its own, and the
# nearest feed within 3 ps of the best trial is kept.
foreach macro $macros {
  lassign $macro inst_name pin_names first ranked
  set stage [expr { [latest_arrival $inst_name $pin_names] - [lindex $ranked 0 2] }]
  set predicted {}
  foreach candidate $ranked {
    lappend predicted [list [expr { abs([lindex $candidate 2] + $stage - $target) }] {*}$candidate]
  }
  set trials {}
  foreach candidate [lrange [lsort -real -index 0 $predicted] 0 [expr { $::env(CTS_MACRO_TRIALS) - 1 }]] {
    lassign $candidate predicted_error distance feed arrival
    feed_branch $first $feed
    estimate_parasitics -placement
    set clocked [latest_arrival $inst_name $pin_names]
    lappend trials [list [expr { abs($clocked - $target) }] $distance $feed $arrival $clocked]
  }
  set best [lindex [lsort -real -index 0 $trials] 0 0]
  set chosen {}
  foreach trial [lsort -integer -index 1 $trials] {
    if { [lindex $trial 0] <= $best + 3.0 } {
      set chosen $trial
      break
    }
  }
  lassign $chosen error distance feed arrival clocked
  feed_branch $first $feed
  set stage [expr { $clocked - $arrival }]
  utl::info FLW 783 [format "%s fed from %s, %.1f um away, at %.0f ps with a %.0f ps stage (target %.0f ps)." \
    $inst_name [$feed getName] [expr { $distance / double($dbu) }] $arrival $stage $target]
}
estimate_parasitics -placement
foreach macro $macros {
  lassign $macro inst_name pin_names
  utl::info FLW 784 [format "%s clocked at %.0f ps." $inst_name [latest_arrival $inst_name $pin_names]]
}
report_corner_slack cts

# Setup and hold at every corner
# The platform's don't-use list bars its HB delay cells, and with plain
# BUFx2 alone hold repair put one or two buffers on nearly every scan
# hop (7,617 hold buffers, 555 um2, in bank-r2). The delay cells are
# freed for this repair only.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack cts_repair
