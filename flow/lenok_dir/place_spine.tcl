# =================================================================
# place_spine.tcl  the top's cells kept in the spine after global placement
# =================================================================
# The request hub's slot registers take their data from the north ports,
# so the global placer pulls them up the channels between the north
# banks and along the north margin: in release 1.0's placement (top-r12)
# each lane-1 slot's 64 registers spanned x 303 to 446 um and y 185 to
# 314 um, a column 129 um tall beside the spine and a row above bank 2,
# and their gate's tree made the latest register of both levels (635.9
# ps in flat timing against the 595 ps insertion cap) and the port skew
# (104.6 ps against 55.6 ps). 294 of the top's registers and about 600
# other cells lay outside the spine so. The architecture routes the
# north ports over the banks on M7 to the hub in the spine.
#
# After global placement, therefore:
# - every top cell whose centre lies north or south of the spine and east
#   of the west column, apart from the port gates' cells (place_gates.tcl
#   puts those beside their ports), moves into the spine band nearest to
#   it, keeping its x and the order of the y figures of the cells moved;
# - the registers of each group named by PLACE_SPINE_COMPACT (glob
#   patterns of a register group's hierarchy, such as a request hub slot)
#   are drawn together around their centre into a box of at most
#   PLACE_SPINE_COMPACT_UM by PLACE_SPINE_BAND_UM, inside the spine, and
#   the group's clock gate goes to its centre.
# Detailed placement legalizes them there. A placement region would do
# the same at global placement, but the global placer diverges on small
# regions (place_gates.tcl).

source $::env(TOP_FLOW)/arrangement.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set ::core [$block getCoreArea]

set band_um    [expr { [info exists ::env(PLACE_SPINE_BAND_UM)] ? $::env(PLACE_SPINE_BAND_UM) : 12.0 }]
set compact_um [expr { [info exists ::env(PLACE_SPINE_COMPACT_UM)] ? $::env(PLACE_SPINE_COMPACT_UM) : 30.0 }]
set compact    [expr { [info exists ::env(PLACE_SPINE_COMPACT)] ? $::env(PLACE_SPINE_COMPACT) : {} }]

lassign [spine_span] spine_bottom spine_top
lassign [lindex [bank_origins 0] 0] west_x
set spine_bottom [expr { round($spine_bottom * $dbu) }]
set spine_top    [expr { round($spine_top * $dbu) }]
set west_x       [expr { round(($west_x - $::bank_channel) * $dbu) }]
set band         [expr { round($band_um * $dbu) }]
set edge_gap     [expr { round(1.0 * $dbu) }]
if { 2 * $band + 4 * $edge_gap > $spine_top - $spine_bottom } {
  utl::error FLW 960 "PLACE_SPINE_BAND_UM $band_um does not fit twice in the spine."
}

proc spine_movable { inst } {
  if { [$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    return 0
  }
  set name [$inst getName]
  if { [string match u_north_port_gate/* $name] || [string match u_east_port_gate/* $name] } {
    return 0
  }
  return 1
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Puts an instance's centre at x y, inside the core
proc put_centre { inst x y } {
  set master [$inst getMaster]
  set x [expr { round($x - [$master getWidth] / 2.0) }]
  set y [expr { round($y - [$master getHeight] / 2.0) }]
  set x [expr { min(max($x, [$::core xMin] + 1), [$::core xMax] - 1 - [$master getWidth]) }]
  set y [expr { min(max($y, [$::core yMin] + 1), [$::core yMax] - 1 - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------
# Cells north and south of the spine
# -----------------------------------------------------------------
# North of the spine, y from spine_top to the core's top maps in order
# onto the band from spine_top - band to spine_top - edge_gap; south of
# it the same, mirrored.
set core_top    [$::core yMax]
set core_bottom [$::core yMin]
set north 0
set south 0
foreach inst [$block getInsts] {
  if { ![spine_movable $inst] } {
    continue
  }
  lassign [centre_of $inst] x y
  if { $x < $west_x } {
    continue
  }
  if { $y > $spine_top } {
    set f [expr { ($y - $spine_top) / double($core_top - $spine_top) }]
    put_centre $inst $x [expr { $spine_top - $band + $f * ($band - $edge_gap) }]
    incr north
  } elseif { $y < $spine_bottom } {
    set f [expr { ($spine_bottom - $y) / double($spine_bottom - $core_bottom) }]
    put_centre $inst $x [expr { $spine_bottom + $band - $f * ($band - $edge_gap) }]
    incr south
  }
}
utl::info FLW 961 [format "Spine: %d cells moved in from the north of it and %d from the south (band %.1f um)." \
                     $north $south $band_um]

# -----------------------------------------------------------------
# Register groups drawn together
# -----------------------------------------------------------------
# The kit's flip-flops and latches, scan or not
proc is_register { inst } {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

set groups {}
foreach inst [$block getInsts] {
  if { ![spine_movable $inst] || ![is_register $inst] } {
    continue
  }
  set name [$inst getName]
  set last [string last . $name]
  if { $last < 0 } {
    continue
  }
  set key [string range $name 0 [expr { $last - 1 }]]
  foreach pattern $compact {
    if { [string match $pattern $key] } {
      dict lappend groups $key $inst
      break
    }
  }
}
foreach pattern $compact {
  set matched 0
  dict for {key members} $groups {
    if { [string match $pattern $key] } {
      set matched 1
    }
  }
  if { !$matched } {
    utl::error FLW 962 "PLACE_SPINE_COMPACT names $pattern, which matches no register group."
  }
}

set half_w [expr { round($compact_um * $dbu / 2.0) }]
set half_h [expr { round($band / 2.0) }]
dict for {key members} $groups {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) }]
  set cy [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) }]
  set spread_x [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set spread_y [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set sx [expr { min(1.0, 2.0 * $half_w / $spread_x) }]
  set sy [expr { min(1.0, 2.0 * $half_h / $spread_y) }]
  # The box inside the spine, on the side of the spine nearest its centre
  set lo [expr { $spine_bottom + $edge_gap + $half_h }]
  set hi [expr { $spine_top - $edge_gap - $half_h }]
  set bx [expr { min(max($cx, [$::core xMin] + $half_w), [$::core xMax] - $half_w) }]
  set by [expr { min(max($cy, $lo), $hi) }]
  foreach inst $members x $xs y $ys {
    put_centre $inst [expr { $bx + ($x - $cx) * $sx }] [expr { $by + ($y - $cy) * $sy }]
  }
  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string equal -length [string length "$key."] "$key." $name] && [spine_movable $inst]
         && [string match ICG* [[$inst getMaster] getName]] } {
      put_centre $inst $bx $by
      lappend gates $name
    }
  }
  utl::info FLW 963 [format "%s: %d registers drawn from %.1f x %.1f um into %.1f x %.1f um at %.1f %.1f um, %d clock gates at the centre." \
                       $key [llength $members] [expr { $spread_x / double($dbu) }] [expr { $spread_y / double($dbu) }] \
                       [expr { $spread_x * $sx / double($dbu) }] [expr { $spread_y * $sy / double($dbu) }] \
                       [expr { $bx / double($dbu) }] [expr { $by / double($dbu) }] [llength $gates]]
}
