# =================================================================
# eco_slew.tcl  split high-fanout nets on a routed block
# =================================================================
# Each net of ECO_NETS has its loads clustered by location into groups
# of about ECO_FANOUT, and each group gets its own ECO_BUFFER. Only the
# new buffers are legalized, and only the changed nets and the nets of
# the buffers' neighbours lose their wires. Every other routed net is
# held as fixed metal while they are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# -----------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------

# Groups of load pins by k-means on their location, seeded in x order
proc cluster_loads { loads count } {
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend points [list $iterm $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set size [llength $points]
  set centres {}
  for { set k 0 } { $k < $count } { incr k } {
    set point [lindex $points [expr { ($k * $size + $size / 2) / $count }]]
    lappend centres [lrange $point 1 2]
  }

  for { set pass 0 } { $pass < 20 } { incr pass } {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance -1
      for { set k 0 } { $k < $count } { incr k } {
        lassign [lindex $centres $k] cx cy
        set distance [expr { abs($x - $cx) + abs($y - $cy) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved 0
    for { set k 0 } { $k < $count } { incr k } {
      set group [lindex $groups $k]
      if { [llength $group] == 0 } {
        continue
      }
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      set centre [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
      if { $centre != [lindex $centres $k] } {
        set moved 1
      }
      lset centres $k $centre
    }
    if { !$moved } {
      break
    }
  }

  set result {}
  for { set k 0 } { $k < $count } { incr k } {
    if { [llength [lindex $groups $k]] > 0 } {
      lappend result [list [lindex $centres $k] [lindex $groups $k]]
    }
  }
  return $result
}

proc signal_net { net } {
  if { $net == "NULL" || [$net isSpecial] } {
    return 0
  }
  return [expr { [$net getSigType] == "SIGNAL" }]
}

proc routed_net { net } {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    return 0
  }
  return [expr { [$net getSigType] in {SIGNAL CLOCK} }]
}

# -----------------------------------------------------------------
# Incremental global route from the routed database
# -----------------------------------------------------------------

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------
# Split the nets
# -----------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
if { $buffer_master == "NULL" } {
  utl::error FLW 790 "Buffer $::env(ECO_BUFFER) is not in the libraries."
}
set dbu [$block getDbUnitsPerMicron]
set new_insts {}
set changed_nets {}

foreach net_name $::env(ECO_NETS) {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 791 "Net $net_name is not in the database."
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set count [expr { int(ceil([llength $loads] / double($::env(ECO_FANOUT)))) }]

  # A rebuild can give the name to another net, which splits nothing
  if { $count < 2 } {
    utl::error FLW 967 "Net $net_name has [llength $loads] loads, fewer than two groups of $::env(ECO_FANOUT): the name no longer names a net to split."
  }
  utl::info FLW 792 "Net $net_name: [llength $loads] loads in $count groups."
  lappend changed_nets $net

  set index 0
  foreach group [cluster_loads $loads $count] {
    lassign $group centre points
    # Pins are found by their unescaped names: a pattern of a flop name
    # with brackets and "$" matched nothing, and the buffer then took no
    # load (bank-r3, so-bank-9)
    set pins {}
    foreach point $points {
      set iterm [lindex $point 0]
      set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $pin_name]
      if { $pin == "NULL" || $pin == {} } {
        utl::error FLW 943 "Load pin $pin_name of $net_name is not found."
      }
      lappend pins $pin
    }
    set location [list [expr { [lindex $centre 0] / double($dbu) }] \
                       [expr { [lindex $centre 1] / double($dbu) }]]
    set name eco_slew_${net_name}_$index
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $::env(ECO_BUFFER) \
      -location $location -buffer_name $name -net_name $name
    set load_net [[lindex [lindex $points 0] 0] getNet]
    if { [$load_net getName] == $net_name } {
      utl::error FLW 944 "The loads of $name stay on $net_name after the buffer was inserted."
    }
    foreach iterm [$load_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend new_insts [$iterm getInst]
      }
    }
    lappend changed_nets $load_net
    utl::info FLW 793 [format "Net %s: %s drives %d loads from (%.2f, %.2f)." \
      $net_name [$load_net getName] [llength $pins] {*}$location]
    incr index
  }
}

# -----------------------------------------------------------------
# Legalize the new buffers only
# -----------------------------------------------------------------

set status {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 } {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# -----------------------------------------------------------------
# Wires to route again
# -----------------------------------------------------------------
# A neighbour of a new cell can lose the access point that its old wire
# used, and detailed routing then stops with DRT-1231. The signal nets of
# cells within one site and one row of a new buffer are routed again
# with the changed nets, as are the nets named in ECO_REROUTE and every
# net with M1 or M2 metal, or a via from them, over a new buffer.

set reroute {}
foreach net $changed_nets {
  dict set reroute [$net getName] $net
}
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $site_width }]
  set y0 [expr { [$box yMin] - $row_height }]
  set x1 [expr { [$box xMax] + $site_width }]
  set y1 [expr { [$box yMax] + $row_height }]
  lappend new_boxes [list $x0 $y0 $x1 $y1]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] <= $x0 || [$other_box xMin] >= $x1
         || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1 } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { [signal_net $net] } {
        dict set reroute [$net getName] $net
      }
    }
  }
}
foreach net_name $::env(ECO_REROUTE) {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 794 "Net $net_name is not in the database."
  }
  dict set reroute $net_name $net
}

set wire_path  [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { ![routed_net $net] || [dict exists $reroute [$net getName]] } {
    continue
  }
  set shapes [odb::dbWirePathItr]
  $shapes begin [$net getWire]
  set crossing 0
  while { !$crossing && [$shapes getNextPath $wire_path] } {
    while { [$shapes getNextShape $wire_shape] } {
      set shape [$wire_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if { $level > 2 } {
        continue
      }
      foreach box $new_boxes {
        lassign $box x0 y0 x1 y1
        if { [$shape xMax] > $x0 && [$shape xMin] < $x1
             && [$shape yMax] > $y0 && [$shape yMin] < $y1 } {
          set crossing 1
          break
        }
      }
      if { $crossing } {
        break
      }
    }
  }
  if { $crossing } {
    dict set reroute [$net getName] $net
  }
}

dict for {name net} $reroute {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 798 "Routing [dict size $reroute] nets again: [lsort [dict keys $reroute]]"

global_route -end_incremental

# -----------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------
# Detailed routing in a new session works on every routed net of the
# block, and its checker finds some 590 violations in the untouched
# wiring read back from the database, mostly at the edges of its tiles.
# Every other routed net is therefore held as a special net, with a copy
# of its wire as special wires, so that the router sees it as fixed
# metal only. The router destroys the wires of special nets, so each
# wire is detached from its net while the net is held and attached again
# afterwards. The held nets give up their route guides, which nothing
# after detailed routing reads.

proc hold_routed_nets { block keep } {
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    if { ![routed_net $net] || [dict exists $keep [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while { [$shapes getNextPath $path] } {
      while { [$shapes getNextShape $shape] } {
        set box [$shape cget -shape]
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getVia]
          }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
      }
    }

    # The path iterator leaves out patches (RECT), so they are read from
    # the wire's own entries, with the decoder giving their origin.
    set patches {}
    for { set index 0 } { $index < [$wire length] } { incr index } {
      if { ([$wire getOpcode $index] & 31) == 14 } {
        set deltas {}
        for { set offset 0 } { $offset < 4 } { incr offset } {
          lappend deltas [$wire getData [expr { $index + $offset }]]
        }
        lappend patches $deltas
      }
    }
    if { [llength $patches] > 0 } {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set patch 0
      while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
        if { $opcode == $::odb::dbWireDecoder_RECT } {
          lassign [$decoder getPoint] x y
          lassign [lindex $patches $patch] x1 y1 x2 y2
          odb::dbSBox_create $swire [$decoder getLayer] \
            [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }] STRIPE
          incr patch
        }
      }
      if { $patch != [llength $patches] } {
        utl::error FLW 786 "Net [$net getName]: $patch of [llength $patches] patches decoded."
      }
    }

    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire]
  }
  utl::info FLW 787 "Holding [llength $held] routed nets as special nets."
  return $held
}

proc release_held_nets { held } {
  foreach item $held {
    lassign $item net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# The router writes the access points of every pin when it ends, and it
# crashes there (dbITerm::setAccessPoint) when old cells keep the access
# points of the first route while new cells have none. The catalogue is
# cleared, and the router builds it again for every cell.
proc clear_pin_access { block } {
  set masters {}
  set slots 0
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set slots [expr { max($slots, [$inst getPinAccessIdx] + 1) }]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for { set slot 0 } { $slot < $slots } { incr slot } {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
}

# -----------------------------------------------------------------
# Detailed route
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
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $drc_report

clear_pin_access $block
set held [hold_routed_nets $block $reroute]
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
release_held_nets $held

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
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
# The router writes its report only when violations remain
set violations 0
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $stream
}
utl::info FLW 799 "Router violations after the ECO: $violations"
if { $violations > 0 } {
  write_db [file rootname $::env(ECO_DB)]-failed.odb
  utl::error FLW 789 "$violations router violations remain, see $drc_report."
}
if { ![design_is_routed -verbose] } {
  write_db [file rootname $::env(ECO_DB)]-failed.odb
  utl::error FLW 788 "The design has unrouted nets after the ECO."
}

# -----------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
write_db $::env(ECO_DB)
