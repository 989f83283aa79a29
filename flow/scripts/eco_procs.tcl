# =================================================================
# eco_procs.tcl  held wiring and pin access for routing ECOs
# =================================================================
# Detailed routing in a new session works on every routed net of the
# block, and its checker finds violations in untouched wiring read back
# from the database, mostly at the edges of its tiles. Every net that
# the ECO leaves alone is therefore held as a special net, with a copy
# of its wire as special wires, so that the router sees it as fixed
# metal only. The router destroys the wires of special nets, so each
# wire is detached from its net while the net is held and attached again
# afterwards. The held nets give up their route guides while the router
# runs, and take them back when they are released, so that a later ECO
# on the database can route any of them again.

proc routed_net { net } {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    return 0
  }
  return [expr { [$net getSigType] in {SIGNAL CLOCK} }]
}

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

    # The box is kept as numbers: the object that getBox returns does
    # not outlive the guide, and guides made again from such objects
    # after clearGuides missed their pins (DRT-0215, then DRT-0218 in
    # the second round of top-r10b's second route ECO)
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  utl::info FLW 787 "Holding [llength $held] routed nets as special nets."
  return $held
}

proc release_held_nets { held } {
  foreach item $held {
    lassign $item net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer corners congested jumper to_term
      set box [odb::new_Rect {*}$corners]
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      odb::delete_Rect $box
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $to_term
    }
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

# A net that has the name of an instance makes its SPEF ambiguous: the
# reader takes each internal node NAME:N for pin N of instance NAME and
# drops it (STA-1652), so that net is timed without its parasitics. Such
# nets get the suffix _clk (all of them are clock nets of the designed
# trunk) before extraction. Returns the number renamed.
proc rename_instance_named_nets { block } {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] == "NULL" } {
      continue
    }
    set new ${name}_clk
    if { [$block findNet $new] != "NULL" || [$block findInst $new] != "NULL" } {
      utl::error FLW 788 "Net $name can't be renamed: $new is taken."
    }
    $net rename $new
    incr renamed
  }
  utl::info FLW 789 "$renamed nets named as an instance renamed with the suffix _clk."
  return $renamed
}

# Worst slack of side (max or min) over every corner of the session, in ps
proc worst { side } {
  set value 1e30
  foreach scene [sta::scenes] {
    set value [expr { min($value, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]) }]
  }
  return $value
}

# repair_timing -hold can stop with a few endpoints left (RSZ-0064):
# on top-r7b it inserted and took back buffers for 400 rounds on one
# hub slot's data inputs, driven straight from a bank port. Each
# endpoint still short of the margin at any corner, with at least
# min_setup ps of setup slack, gets a delay cell of lib_cell in front
# of it; endpoints on one net share the cell. The new cells stand at
# the middle of their loads, for detailed placement to legalize.
# With from_blocks = 1, only endpoints whose net a macro's output pin
# drives are taken.
# Returns the number of cells inserted.
proc insert_hold_delay_cells { lib_cell margin min_setup prefix { from_blocks 0 } } {
  set block [ord::get_db_block]
  # Register data pins and the input pins of macros (the banks' views
  # carry hold checks on their inputs), not their clock pins
  set candidates [all_registers -data_pins]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if { [get_property $pin direction] == "input" } {
          lappend candidates $pin
        }
      }
    }
  }
  set by_net [dict create]
  set short 0
  set skipped 0
  foreach pin $candidates {
    set hold [get_property $pin slack_min]
    if { $hold == "INF" || $hold >= $margin } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getNet] getSigType] == "CLOCK" } {
      continue
    }
    if { $from_blocks } {
      set from_block 0
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock] } {
          set from_block 1
        }
      }
      if { !$from_block } {
        continue
      }
    }
    incr short
    set setup [get_property $pin slack_max]
    if { $setup != "INF" && $setup < $min_setup } {
      incr skipped
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend by_net [get_full_name $net] $pin
  }
  set count 0
  dict for {net_name pins} $by_net {
    set x 0
    set y 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
    }
    set n [llength $pins]
    set location [list [ord::dbu_to_microns [expr { $x / $n }]] \
                    [ord::dbu_to_microns [expr { $y / $n }]]]
    insert_buffer -buffer_cell $lib_cell -net [get_nets $net_name] -load_pins $pins \
      -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  utl::info FLW 901 [format "%d delay cells of %s inserted before %d endpoints with hold slack under %.1f ps; %d more skipped, with setup slack under %.1f ps." \
                       $count $lib_cell [expr { $short - $skipped }] $margin $skipped $min_setup]
  return $count
}

# Power vias outside their straps
# Where a strap of the top's grid ends a few nanometres inside a strap of
# the next layer, the grid builder still draws a via array there, which
# then stands out of one strap. In top-r8 two M7 to M8 arrays of VSS
# reached 4 nm beyond their M8 strap at the north bank row's edge
# (y = 191.88 um), and sign-off's drc flagged their 14 cuts (V7.AUX.1).
# A via between two of the given layers that overlaps a wire of its net
# on one of them without lying wholly inside one joins nothing that the
# grid's other vias do not, so it is taken out. Only the top's own upper
# layers are judged: below them, the rails' vias stand out of the rails
# by design.
proc remove_stray_power_vias { layers } {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    set wires [dict create]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          lappend vias $box
        } else {
          dict lappend wires [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $vias {
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] ni $layers || [[$via getTopLayer] getName] ni $layers } {
        continue
      }
      # Judged only on a layer where the via touches a wire of its net:
      # on the banks' pins, which are no wires of the top, it is kept
      set stray 0
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        set name [$layer getName]
        if { ![dict exists $wires $name] } {
          continue
        }
        set touches 0
        set inside 0
        foreach rect [dict get $wires $name] {
          lassign $rect x0 y0 x1 y1
          if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
            set touches 1
            if { [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1 } {
              set inside 1
              break
            }
          }
        }
        if { $touches && !$inside } {
          set stray 1
        }
      }
      if { !$stray } {
        incr kept
        continue
      }
      utl::info FLW 912 [format "Removed %s via %s at (%.3f, %.3f) to (%.3f, %.3f) um." \
                           [$net getName] [$via getName] \
                           [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                           [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  utl::info FLW 913 "$removed power vias outside their straps removed, $kept kept."
  return $removed
}

# Route guides for nets that an earlier ECO held
# Until hold_routed_nets gave the guides back, it took them from every
# net that it held, so on a database that a route or timing ECO wrote
# then, only the nets that the ECO routed kept theirs. A later route ECO that destroys such a net's wire
# must give it guides again, or detailed routing leaves it open: on
# top-r10's timing ECO database, over a thousand nets stayed so
# (FLW-0777). A fresh global route with the other nets held gives poor
# ones, since it sees no held wiring: 26,319 violations after the first
# iteration, against 677 with the old guides. Each net of nets (a dict of
# name and net) without guides takes those of its namesake in the
# database guide_db, which must be the flow's own routed database, where
# every routed net has its guides and the pins of a net untouched since
# are where they were. A name with the suffix _clk (see
# rename_instance_named_nets) is also sought without it. A net without a
# guide in either is an error. Returns the number of nets given guides.
proc restore_route_guides { block nets guide_db } {
  set nets_to_fill {}
  dict for {name net} $nets {
    if { [llength [$net getGuides]] == 0 } {
      lappend nets_to_fill $net
    }
  }
  if { $nets_to_fill == {} } {
    utl::info FLW 916 "Every net to route has its route guides."
    return 0
  }
  if { $guide_db == "" || ![file exists $guide_db] } {
    utl::error FLW 917 "[llength $nets_to_fill] nets to route have no guides, and no guide database was given (ECO_GUIDE_DB)."
  }
  set source [odb::dbDatabase_create]
  odb::read_db $source $guide_db
  set source_block [[$source getChip] getBlock]
  set tech [[$block getDataBase] getTech]
  set missing {}
  set guides 0
  foreach net $nets_to_fill {
    set name [$net getName]
    set twin [$source_block findNet $name]
    if { $twin == "NULL" && [string match *_clk $name] } {
      set twin [$source_block findNet [string range $name 0 end-4]]
    }
    if { $twin == "NULL" || [llength [$twin getGuides]] == 0 } {
      lappend missing $name
      continue
    }
    foreach guide [$twin getGuides] {
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set via_layer NULL
      if { [$guide getViaLayer] != "NULL" } {
        set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
      }
      set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      incr guides
    }
  }
  odb::dbDatabase_destroy $source
  if { $missing != {} } {
    utl::error FLW 918 "[llength $missing] nets to route have no guides in $guide_db either: [lrange $missing 0 19]"
  }
  utl::info FLW 919 "[llength $nets_to_fill] nets to route took $guides route guides from $guide_db."
  return [llength $nets_to_fill]
}

# Routed nets with metal within window_um of any of the boxes (x0 y0 x1
# y1 in database units), as a dict of name and net. The boxes are filed
# in bins of 5 um so that each wire shape meets only the boxes nearby.
proc nets_near_boxes { block boxes window_um } {
  set dbu [$block getDbUnitsPerMicron]
  set window [expr { round($window_um * $dbu) }]
  set bin [expr { 5 * $dbu }]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [list [expr { $x0 - $window }] [expr { $y0 - $window }] [expr { $x1 + $window }] [expr { $y1 + $window }]]
    lassign $grown x0 y0 x1 y1
    for { set column [expr { $x0 / $bin }] } { $column <= $x1 / $bin } { incr column } {
      for { set row [expr { $y0 / $bin }] } { $row <= $y1 / $bin } { incr row } {
        dict lappend bins "$column,$row" $grown
      }
    }
  }

  set near_nets {}
  set wire_path  [odb::dbWirePath]
  set wire_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { ![routed_net $net] } {
      continue
    }
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    set near 0
    while { !$near && [$shapes getNextPath $wire_path] } {
      while { !$near && [$shapes getNextShape $wire_shape] } {
        set shape [$wire_shape cget -shape]
        set key "[expr { [$shape xMin] / $bin }],[expr { [$shape yMin] / $bin }]"
        if { ![dict exists $bins $key] } {
          continue
        }
        foreach box [dict get $bins $key] {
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
      dict set near_nets [$net getName] $net
    }
  }
  return $near_nets
}
