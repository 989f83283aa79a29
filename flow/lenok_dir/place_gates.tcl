# =================================================================
# place_gates.tcl  port gates moved beside the ports they gate
# =================================================================
# Each port gate drives its group's ready and valid ports through AND
# gates enabled by a reset synchronizer. The placer puts these few cells
# wherever their other nets pull them, so after global placement each
# AND gate and the buffers after it are moved beside its port, and the
# synchronizer to the middle of the ports. Detailed placement then
# legalizes them there. A placement region would do the same, but the
# global placer diverges on one this small (GPL-0304).

# The flow sources this file inside a procedure, so the figures that
# the procedures below share are global.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set ::core  [$block getCoreArea]
set ::inset [expr { round(1.0 * $dbu) }]

source $::env(TOP_FLOW)/arrangement.tcl
lassign [spine_span] spine_low spine_high
set spine_low  [expr { round(($spine_low + 2.0) * $dbu) }]
set spine_high [expr { round(($spine_high - 2.0) * $dbu) }]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Ports that an output pin drives, directly or through a chain of
# buffers, as {bterm buffers}
proc driven_ports { iterm } {
  set found {}
  set queue [list [list [$iterm getNet] {}]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net buffers
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list $bterm $buffers]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if { ![$load isInputSignal] || $cell == {} || ![get_property $cell is_buffer] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [list [$output getNet] [concat $buffers [list $inst]]]
        }
      }
    }
  }
  return $found
}

# Lower-left corner that puts an instance's centre at x y, inside the core
proc move_centre { inst x y } {
  set core   $::core
  set inset  $::inset
  set master [$inst getMaster]
  set x [expr { $x - [$master getWidth] / 2 }]
  set y [expr { $y - [$master getHeight] / 2 }]
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach gate {u_north_port_gate u_east_port_gate} {
  set members {}
  foreach inst [$block getInsts] {
    if { [string match "$gate/*" [$inst getName]] } {
      lappend members $inst
    }
  }

  # Drivers of ports beside their ports
  set xs {}
  set ys {}
  set moved {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      foreach entry [driven_ports $iterm] {
        lassign $entry bterm buffers
        lassign [centre [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
        foreach cell [concat [list $inst] $buffers] {
          move_centre $cell $x $y
          lappend moved $cell
        }
      }
    }
  }
  if { $xs == {} } {
    utl::error FLW 810 "Port gate $gate ([llength $members] cells) drives no port."
  }

  # The rest, the synchronizer, in the middle of the ports, but inside
  # the spine: in release 1.0 the north gate's synchronizer stood at the
  # north edge, 93 um from the nearest leaf of the core tree, and its
  # clock pins read 80.2 ps of slew at TT against 60 ps (so-top-7)
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  set y [expr { min(max($y, $spine_low), $spine_high) }]
  foreach inst $members {
    if { $inst ni $moved } {
      move_centre $inst $x $y
    }
  }
  utl::info FLW 811 [format "%s: %d cells beside %d ports, synchronizer at %.1f %.1f um." \
    $gate [llength $members] [llength $xs] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
