# =================================================================
# scan_stitch.tcl  top scan chains stitched by placed location
# =================================================================
# Chains 0 to 7 thread the banks' chains in the RTL. The top's own scan
# flops are sorted by the clock tree that reaches them: flops below the
# core clock mux fill the chains in SCAN_CORE_CHAINS, and flops below
# the register clock mux the chains in SCAN_REGISTER_CHAINS, so that no
# chain steps between the two trees. The flops of one tree are cut into
# horizontal bands of equal count, one band a chain, and each chain
# snakes through its band in SCAN_SNAKE_ROWS rows, east and back west,
# so that both of its ends lie on the west edge beside the scan ports.
# The kit's scan flops have only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc library_cell { inst } {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc find_instance { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 840 "Clock root $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# Scan flops below a clock root, through buffers, inverters and clock
# gates
proc tree_flops { root_pattern } {
  set root [find_instance $root_pattern]
  set queue {}
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  set flops {}
  set seen [dict create]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if { [$master findMTerm SI] != "NULL" && $pin == "CLK" } {
        lappend flops $inst
        continue
      }
      set cell [library_cell $inst]
      set passes [expr { [string match ICG* [$master getName]] && $pin == "CLK" }]
      if { $cell != {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
        set passes 1
      }
      if { !$passes } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Ports of a bus by bit
proc port_of { name bit } {
  set bterm [[ord::get_db_block] findBTerm "$name\[$bit\]"]
  if { $bterm == "NULL" } {
    utl::error FLW 841 "No port $name\[$bit\]."
  }
  return $bterm
}

# A chain's flops in snake order: rows of equal count from north to
# south, the first row eastward and each next row back the other way.
# An even row count brings the chain back to the west.
proc snake { entries rows } {
  set entries [lsort -integer -decreasing -index 2 $entries]
  set count [llength $entries]
  set order {}
  for { set row 0 } { $row < $rows } { incr row } {
    set first [expr { $row * $count / $rows }]
    set last  [expr { ($row + 1) * $count / $rows - 1 }]
    set direction [expr { $row % 2 ? "-decreasing" : "-increasing" }]
    foreach entry [lsort -integer $direction -index 1 [lrange $entries $first $last]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A band's flops grouped by the clock net that reaches them (at this
# stage each clock gate drives its flops directly): the groups follow one
# another in the snake order of their mean position, and the flops of a
# group keep their snake order. A step from one group to the next crosses
# between branches of the tree that are not balanced against each other
# and needs hold repair; within a group it does not. In top-r6, with the
# snake alone, hold repair on scan inputs took most of 8,603 delay cells.
proc by_clock_group { order } {
  set index 0
  set groups [dict create]
  foreach inst $order {
    set clock [[$inst findITerm CLK] getNet]
    set key [expr { $clock == "NULL" ? "" : [$clock getName] }]
    dict lappend groups $key [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr { double($sum) / [llength $members] }] $key $members]
  }
  set result {}
  foreach group [lsort -real -index 0 [lsort -index 1 $ranked]] {
    foreach member [lindex $group 2] {
      lappend result [lindex $member 1]
    }
  }
  return $result
}

# A synchronizer's first stage must not end a chain, because its output
# would then reach a port. Such a tail trades places with the nearest
# flop before it that no SCAN_TAIL_EXCLUDE pattern matches.
proc excluded { inst } {
  foreach pattern $::env(SCAN_TAIL_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc safe_tail { order } {
  set last [expr { [llength $order] - 1 }]
  set swap $last
  while { $swap >= 0 && [excluded [lindex $order $swap]] } {
    incr swap -1
  }
  if { $swap < 0 } {
    utl::error FLW 842 "Every flop of a chain matches SCAN_TAIL_EXCLUDE."
  }
  set kept [lindex $order $swap]
  set order [lreplace $order $swap $swap [lindex $order $last]]
  return [lreplace $order $last $last $kept]
}

# Port buffer beside its pin
proc port_buffer { name bterm } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
  if { $master == "NULL" } {
    utl::error FLW 843 "No cell $::env(SCAN_BUFFER_CELL)."
  }
  set buffer [odb::dbInst_create $block $master $name]
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Cells left driving nothing once a net loses its driver, removed back
# to the RTL's tie cell
proc remove_dead_drivers { net } {
  set dead {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend dead [$iterm getInst]
      $iterm disconnect
    }
  }
  while { $dead != {} } {
    set inst [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set busy 0
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
        set busy 1
      }
    }
    if { $busy } {
      continue
    }
    foreach pin [$inst getITerms] {
      set input [$pin getNet]
      if { ![$pin isInputSignal] || $input == "NULL" } {
        continue
      }
      $pin disconnect
      set loads [llength [$input getBTerms]]
      foreach other [$input getITerms] {
        if { [$other isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach other [$input getITerms] {
          if { [$other isOutputSignal] } {
            lappend dead [$other getInst]
            $other disconnect
          }
        }
        odb::dbNet_destroy $input
      }
    }
    utl::info FLW 844 "Removed [[$inst getMaster] getName] [$inst getName], which drove a tied scan output."
    odb::dbInst_destroy $inst
  }
}

# =================================================================
# Flops of each tree
# =================================================================

set groups [list \
  [list core     $::env(SCAN_CORE_ROOT)     $::env(SCAN_CORE_CHAINS)] \
  [list register $::env(SCAN_REGISTER_ROOT) $::env(SCAN_REGISTER_CHAINS)]]

set owner [dict create]
foreach group $groups {
  lassign $group tree root chains
  foreach inst [tree_flops $root] {
    if { [dict exists $owner [$inst getName]] } {
      utl::error FLW 845 "Scan flop [$inst getName] lies below both clock roots."
    }
    dict set owner [$inst getName] $tree
  }
}

set scan_flops 0
set strays {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] == "NULL" } {
    continue
  }
  incr scan_flops
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    utl::error FLW 846 "Scan flop [$inst getName] is not placed."
  }
  if { ![dict exists $owner [$inst getName]] } {
    lappend strays [$inst getName]
  }
}
if { $strays != {} } {
  utl::error FLW 847 "[llength $strays] scan flops lie below neither clock root, first [lindex $strays 0]."
}

# =================================================================
# Stitch
# =================================================================

set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report [format "%-6s %-9s %7s %10s  %-50s %s" chain tree flops wire_um first last]
set rows $::env(SCAN_SNAKE_ROWS)

foreach group $groups {
  lassign $group tree root chains
  set entries {}
  dict for {name owned} $owner {
    if { $owned == $tree } {
      set inst [$block findInst $name]
      lappend entries [list $inst {*}[inst_centre $inst]]
    }
  }
  if { [llength $entries] < [llength $chains] * $rows } {
    utl::error FLW 848 "[llength $entries] $tree flops for [llength $chains] chains."
  }

  # Bands of equal count, north to south
  set entries [lsort -integer -decreasing -index 2 $entries]
  set count [llength $entries]
  set band 0
  foreach chain $chains {
    set first [expr { $band * $count / [llength $chains] }]
    set last  [expr { ($band + 1) * $count / [llength $chains] - 1 }]
    set order [safe_tail [by_clock_group [snake [lrange $entries $first $last] $rows]]]
    incr band

    # Port to the first flop through a buffer
    set head [port_of $::env(SCAN_IN_PORT) $chain]
    set head_net [$head getNet]
    if { $head_net == "NULL" } {
      set head_net [odb::dbNet_create $block $::env(SCAN_IN_PORT)_$chain]
      $head connect $head_net
    }
    set head_buffer [port_buffer scan_in_buffer$chain $head]
    [$head_buffer findITerm A] connect $head_net
    set previous [odb::dbNet_create $block scan_chain${chain}_head]
    [$head_buffer findITerm Y] connect $previous

    # Each SI to the QN before it
    set wire 0
    set steps 0
    set last_clock {}
    set last_point {}
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      if { $old != "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
        odb::dbNet_destroy $old
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set clock [[$inst findITerm CLK] getNet]
      if { $last_clock != {} && $clock != $last_clock } {
        incr steps
      }
      set last_clock $clock
      set point [inst_centre $inst]
      if { $last_point != {} } {
        set wire [expr { $wire + abs([lindex $point 0] - [lindex $last_point 0]) \
                               + abs([lindex $point 1] - [lindex $last_point 1]) }]
      }
      set last_point $point
    }

    # Last QN to the port through a buffer, in place of the RTL's tie
    set tail [port_of $::env(SCAN_OUT_PORT) $chain]
    set tail_net [$tail getNet]
    if { $tail_net == "NULL" } {
      set tail_net [odb::dbNet_create $block $::env(SCAN_OUT_PORT)_$chain]
      $tail connect $tail_net
    }
    remove_dead_drivers $tail_net
    set tail_buffer [port_buffer scan_out_buffer$chain $tail]
    [$tail_buffer findITerm A] connect $previous
    [$tail_buffer findITerm Y] connect $tail_net

    puts $report [format "%-6d %-9s %7d %10.1f  %-50s %s" $chain $tree [llength $order] \
      [expr { $wire / double($dbu) }] [[lindex $order 0] getName] [[lindex $order end] getName]]
    utl::info FLW 849 [format "Scan chain %d (%s tree): %d flops, %.0f um between flops, %d steps between clock nets." \
      $chain $tree [llength $order] [expr { $wire / double($dbu) }] $steps]
  }
}
close $report
utl::info FLW 850 "Stitched $scan_flops top scan flops."
