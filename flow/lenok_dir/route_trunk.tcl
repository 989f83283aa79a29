# =================================================================
# route_trunk.tcl  bind the core clock trunk to its wide layers
# =================================================================
# The plan runs the trunk north on M7 and east on M6. The tree is built,
# timed and routed globally with the trunk's rule of double width and
# spacing on every layer (cts_trunk.tcl); here its nets get a rule of
# double spacing on the signal layers (CTS_TRUNK_LAYERS) and a wide wire
# of CTS_TRUNK_WIDE_WIDTH only on the wide layers (CTS_TRUNK_WIDE_LAYERS)
# for detailed routing. The kit's width table allows 0.032, 0.16, 0.288,
# 0.416 and 0.544 um on M6 and M7: sign-off's drc on top-r8 flagged
# every double-width (0.064 um) piece (M6.W.3, M7.W.3, and M4.W.3 and
# M5.W.3 below), so the trunk takes 0.16 um there.
# The global router gives no net a layer range of its own: the clock range
# of set_routing_layers binds every clock net that drives no register,
# the 600 delay-chain nets of the top registers included. So, once global
# routing is done, the route guides of each trunk net are moved to the
# wide layers, keeping their course: a run on a horizontal layer goes to
# the horizontal wide layer, a run on a vertical layer to the vertical
# one, and a guide of one global-routing cell (a via's place) to both.
# Each run is widened by one cell to either side, so that detailed routing
# can step round the power straps on those layers. At every pin, the pin
# layer's guide gets a stack of guides up to the wide layers. The nets
# that reach a bank clock pin are left as they are: each is a few
# microns from its trunk buffer to the pin.
#
# top-r8 routed the trunk mostly on M4 and M5 with double width, and kept
# 171 Rect Only violations (the kit's RECTONLY rule) at its via ends on
# M2, M4 and M5, where double-width wires meet vias of the default
# width; it had none on M6 or M7.

proc make_trunk_routing_rule { } {
  if { ![info exists ::env(CTS_TRUNK_WIDE_WIDTH)] } {
    set ::env(CTS_TRUNK_WIDE_WIDTH) 0.16
  }
  set widths {}
  set spacings {}
  foreach name $::env(CTS_TRUNK_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer == "NULL" } {
      utl::error FLW 876 "Trunk rule layer $name is not in the technology."
    }
    if { $name in $::env(CTS_TRUNK_WIDE_LAYERS) } {
      lappend widths $name $::env(CTS_TRUNK_WIDE_WIDTH)
    } else {
      lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
    }
    lappend spacings $name [ord::dbu_to_microns [expr { 2 * [$layer getSpacing] }]]
  }
  # A routed database that is routed again (eco_reroute.tcl) has the rule
  if { [[ord::get_db_block] findNonDefaultRule core_trunk_wide] == "NULL" } {
    create_ndr -name core_trunk_wide -width $widths -spacing $spacings
    utl::info FLW 875 "Trunk routing rule: widths $widths, spacings $spacings."
  } else {
    utl::info FLW 939 "Trunk routing rule core_trunk_wide kept from the database."
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [string match core_trunk_* [$net getName]] } {
      assign_ndr -ndr core_trunk_wide -net [$net getName]
      incr count
    }
  }
  utl::info FLW 911 "$count trunk nets take the routing rule core_trunk_wide."
}

# The guides of each net of nets move to the layer pair layer_names (one
# horizontal, one vertical), keeping their course; returns the number of
# nets bound
proc bind_guides { nets layer_names } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # One layer of each direction
  set horizontal NULL
  set vertical NULL
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    if { $layer == "NULL" } {
      utl::error FLW 906 "Guide layer $name is not in the technology."
    }
    if { [$layer getDirection] == "HORIZONTAL" } {
      set horizontal $layer
    } else {
      set vertical $layer
    }
  }
  if { $horizontal == "NULL" || $vertical == "NULL" } {
    utl::error FLW 907 "The layers $layer_names need one horizontal and one vertical layer."
  }
  set top_level [expr { max([$horizontal getRoutingLevel], [$vertical getRoutingLevel]) }]

  # Size of a global-routing cell
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr { [lindex $xs 1] - [lindex $xs 0] }]
  set step_y [expr { [lindex $ys 1] - [lindex $ys 0] }]
  set die [$block getDieArea]

  set bound 0
  foreach net $nets {
    set name [$net getName]
    set guides [$net getGuides]
    if { [llength $guides] == 0 } {
      continue
    }

    # New guides as {layer via_layer xl yl xh yh term}
    set new {}
    foreach guide $guides {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set xl [$box xMin]
      set yl [$box yMin]
      set xh [$box xMax]
      set yh [$box yMax]
      set level [$layer getRoutingLevel]
      if { $level == 1 } {
        # A pin: the pin layer's guide and a stack up to the pair
        for { set l 1 } { $l <= $top_level } { incr l } {
          set here [$tech findRoutingLayer $l]
          set up [$tech findRoutingLayer [expr { min($l + 1, $top_level) }]]
          lappend new [list $here $up $xl $yl $xh $yh [expr { $l == 1 }]]
        }
        continue
      }
      set dx [expr { $xh - $xl }]
      set dy [expr { $yh - $yl }]
      if { $dx <= $step_x && $dy <= $step_y } {
        # A via's place: both layers
        lappend new [list $horizontal $vertical $xl $yl $xh $yh 0]
        lappend new [list $vertical $horizontal $xl $yl $xh $yh 0]
      } elseif { $dx > $dy } {
        set yl [expr { max([$die yMin], $yl - $step_y) }]
        set yh [expr { min([$die yMax], $yh + $step_y) }]
        lappend new [list $horizontal $horizontal $xl $yl $xh $yh 0]
      } else {
        set xl [expr { max([$die xMin], $xl - $step_x) }]
        set xh [expr { min([$die xMax], $xh + $step_x) }]
        lappend new [list $vertical $vertical $xl $yl $xh $yh 0]
      }
    }
    $net clearGuides
    foreach entry [lsort -unique $new] {
      lassign $entry layer via_layer xl yl xh yh term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $xl $yl $xh $yh] 0]
      if { $term } {
        $guide setIsConnectedToTerm 1
      }
    }
    incr bound
  }
  return $bound
}

proc bind_trunk_guides { } {
  set block [ord::get_db_block]
  set nets {}
  set skipped 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![string match core_trunk_* $name] } {
      continue
    }
    set to_bank 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set to_bank 1
      }
    }
    if { $to_bank || [llength [$net getGuides]] == 0 } {
      incr skipped
      continue
    }
    lappend nets $net
  }
  set bound [bind_guides $nets $::env(CTS_TRUNK_WIDE_LAYERS)]
  if { $bound == 0 } {
    utl::error FLW 909 "No trunk net was bound to the wide layers."
  }
  utl::info FLW 910 "$bound trunk nets bound to $::env(CTS_TRUNK_WIDE_LAYERS); $skipped left as routed (bank pins)."
}

# Clock tree nets above the leaves
# The tree is built and aimed with the wire of CTS_WIRE_LAYER (M5). The
# global router's clock layer range did not bind the tree's own nets: on
# top-r15 the net from the root buffer of a response hub slot's gated
# tree to its four next buffers had guides over 122 um of M2 and 117 um
# of M3, and was routed over 206 um, 115 um of it on M2 and M3, round the
# hub's crowded middle. The stage after it took 104 ps, and that slot's
# registers arrived at 623.6 ps at SS, extracted, against 573.3 ps for
# the latest top register at the tree stage's estimate. So every clock
# net that drives only buffers, inverters and clock gates, and spans more than
# ROUTE_CLOCK_TREE_MIN_UM, takes guides on ROUTE_CLOCK_TREE_LAYERS along
# its global route's course. The delay chains' nets are shorter than
# that, and the leaves stay on the signal layers.
proc bind_clock_tree_guides { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set min_span [expr { $::env(ROUTE_CLOCK_TREE_MIN_UM) * $dbu }]
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [string match core_trunk_* [$net getName]] } {
      continue
    }
    # A load that is no buffer, inverter or clock gate is a register
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || ([$iterm isInputSignal]
           && ![regexp {^(BUF|INV|ICG)} [$master getName]]) } {
        set leaf 1
        break
      }
    }
    if { $leaf || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set box [$net getTermBBox]
    if { [$box dx] + [$box dy] <= $min_span } {
      continue
    }
    lappend nets $net
  }
  set bound [bind_guides $nets $::env(ROUTE_CLOCK_TREE_LAYERS)]
  utl::info FLW 971 "$bound clock tree nets over $::env(ROUTE_CLOCK_TREE_MIN_UM) um bound to $::env(ROUTE_CLOCK_TREE_LAYERS)."
}

make_trunk_routing_rule
bind_trunk_guides
if { [info exists ::env(ROUTE_CLOCK_TREE_LAYERS)] && $::env(ROUTE_CLOCK_TREE_LAYERS) != "" } {
  bind_clock_tree_guides
}
