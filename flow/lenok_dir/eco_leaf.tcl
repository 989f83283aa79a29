# =================================================================
# eco_leaf.tcl  far registers of a clock leaf moved to a buffer of their own
# =================================================================
# Sourced by the timing ECO (ECO_CLOCK_TCL) after it has read the
# extracted parasitics and before it repairs timing, so that the repair
# sees the clock as it will be, and the cells added here are legalized
# and routed with the repair's own.
#
# The tree builder clusters a gated clock's registers by their count,
# and a register placed far from the others of its slot by its data
# port joins a cluster anyway. In top-r11 the leaf of the request hub's
# lane-1 slot 0 reached entry[10] 105 um from its BUFx12 (seven of its
# eight registers within 12 um of it): sign-off read 103 ps of clock
# slew at TT against 60 ps there, and that register 65.1 ps from the
# mean of the core clock's port registers at SS against 55.6 ps.
#
# Every clock net that a buffer drives, and whose registers include one
# further than ECO_LEAF_MAX_UM (Manhattan, from the driver's output pin)
# from it, hands those far registers, in groups within half that of each
# other, to a new buffer of the same master at each group's centre, fed from the driver's own input net: the far
# registers then take the long wire at the parent's strength and a
# short one after a stage equal to the one that they had. The new
# buffers and nets are named PREFIX_N and PREFIX_N_clk, with PREFIX from
# LEAF_SPLIT_PREFIX (eco_leaf by default). The tree stage runs this
# file too (cts_trunk_finish.tcl).

global block

set leaf_max_um [expr { [info exists ::env(ECO_LEAF_MAX_UM)] ? $::env(ECO_LEAF_MAX_UM) : 60 }]
set leaf_max [expr { round($leaf_max_um * [$block getDbUnitsPerMicron]) }]
set leaf_prefix [expr { [info exists ::env(LEAF_SPLIT_PREFIX)] ? $::env(LEAF_SPLIT_PREFIX) : "eco_leaf" }]

proc leaf_input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Leaves to split: driver, its input net, and the far register pins
set splits {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      set driver $iterm
      break
    }
  }
  if { $driver == "" } {
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  # The designed trunk (cts_trunk.tcl) and its gate feeds stay as built
  if { ![string match BUF* $driver_master] || [string match core_trunk_* [$driver_inst getName]] } {
    continue
  }
  set input [leaf_input_iterm $driver_inst]
  if { $input == "" } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  if { !$found } {
    utl::error FLW 946 "No location for the clock buffer pin [$driver_inst getName]/[[$driver getMTerm] getName]."
  }
  set far {}
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } {
      continue
    }
    set inst [$iterm getInst]
    set sink_master [[$inst getMaster] getName]
    if { ![string match SDF* $sink_master] && ![string match DFF* $sink_master] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 947 "No location for the clock pin [$inst getName]/[[$iterm getMTerm] getName]."
    }
    if { abs($x - $dx) + abs($y - $dy) > $leaf_max } {
      lappend far $iterm
    }
  }
  # Far registers in groups within half the distance of each other's
  # first member, each group with a buffer of its own
  while { $far != {} } {
    lassign [[lindex $far 0] getAvgXY] found fx fy
    set group {}
    set rest {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $fx) + abs($y - $fy) <= $leaf_max / 2 } {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend splits [list $net $driver_inst $input $group]
    set far $rest
  }
}

set count 0
foreach split $splits {
  lassign $split net driver_inst input far
  set name ${leaf_prefix}_$count
  set master [$driver_inst getMaster]
  # Centre of the far registers' clock pins, snapped by the legalizer
  set sx 0
  set sy 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set cx [expr { round($sx / [llength $far]) }]
  set cy [expr { round($sy / [llength $far]) }]
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    utl::error FLW 948 "Could not create the clock buffer $name."
  }
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  $inst setLocation [expr { $cx - [$master getWidth] / 2 }] [expr { $cy - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  # The kit's buffers have input A and output Y
  [$inst findITerm A] connect [$input getNet]
  [$inst findITerm Y] connect $new_net
  set names {}
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
    lappend names [[$iterm getInst] getName]
  }
  utl::info FLW 949 [format "%s (%s) at (%.1f, %.1f) um takes %d register(s) of %s from %s: %s" \
                       $name [$master getName] [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }] [llength $far] \
                       [$net getName] [$driver_inst getName] [join $names {, }]]
  incr count
}
utl::info FLW 950 "$count clock leaves split at $leaf_max_um um."
