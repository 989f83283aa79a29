# =================================================================
# cts_finish.tcl  forwarded clocks from leaves of the core tree
# =================================================================
# Each forwarded clock port is driven by a CTS_FORWARD_BUFFER beside the
# driver of the ungated leaf net of the core tree nearest to the port.
#
# In the session that builds the tree, core_clk, which is defined on
# the PLL's output pin, has no arrival at any pin afterwards, so neither
# the port budgets nor repair can be judged here. route_setup.tcl reads
# the SDC again and repairs in the next session, which times it. The SDC
# is read here as well when cts_setup.tcl moved core_clk to the mux
# output, so that the written constraints define it as the SDC does.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != {} && [get_property $cell is_buffer] }]
}

# Nets below the core clock mux, through buffers only, that clock
# registers, as {net driver}
proc ungated_leaves { root_pattern } {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $root_pattern [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend queue [list [$iterm getNet] $inst]
        }
      }
    }
  }
  set leaves {}
  while { $queue != {} } {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] findMTerm SI] != "NULL" } {
        incr registers
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] $inst]
          }
        }
      }
    }
    if { $registers } {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

set leaves [ungated_leaves $::env(SCAN_CORE_ROOT)]
set master [[ord::get_db] findMaster $::env(CTS_FORWARD_BUFFER)]
foreach port $::env(CTS_FORWARDED_PORTS) {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - [$pin xMin]) + abs($y - [$pin yMin]) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $net $driver]
    }
  }
  if { $best == {} } {
    utl::error FLW 863 "No ungated leaf of the core tree to drive $port."
  }
  lassign $best distance net driver
  lassign [$driver getLocation] x y
  set buffer [odb::dbInst_create $block $master ${port}_buffer]
  $buffer setLocation [expr { $x + [[$driver getMaster] getWidth] }] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [$bterm getNet]
  utl::info FLW 864 [format "%s driven from leaf %s, %.1f um from the port." $port [$net getName] \
    [expr { $distance / double($dbu) }]]
}

# Constraints as the SDC gives them
if { [env_var_exists_and_non_empty CTS_CORE_ROOT_PIN] } {
  read_sdc $::env(TIMING_SDC_FILE)
}
