# =================================================================
# cts_trunk_finish.tcl  register taps balanced to the banks' registers
# =================================================================
# A bank's registers are clocked later than its clock pin by the
# insertion inside the bank, which its slow view gives as the range
# from min_clock_tree_path to max_clock_tree_path. The top's registers
# are aimed at the middle of that range. Early ones are delayed, late
# ones are left alone, since the trunk is as short as the floorplan
# allows.

# The flow sources this file inside a procedure
global block groups target delay_master delay_count

set block [ord::get_db_block]

# Core clock arrivals need the SDC read again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =================================================================
# Leaf buffers beside their registers
# =================================================================
# The builder left a few leaf buffers far from the registers that they
# clock: in top-r8 the leaf nets of request lane 1's slot gates ran
# 87 um from a BUFx12 to eleven registers, and sign-off read 109.5 ps of
# clock slew at TT there (at most 60). Every leaf net whose driver lies
# more than CTS_LEAF_MAX_UM (Manhattan) from its registers' centre gets
# a buffer of CTS_TAP_BUFFER at that centre, which then drives them. The
# registers are aimed below with the buffer in place.

proc place_leaf_buffers { limit_um master } {
  set by_net [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # The banks' clock pins are no leaves of the top's trees
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != {} } {
      dict lappend by_net [get_full_name $net] $pin
    }
  }
  set count 0
  dict for {name pins} $by_net {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    if { $driver == "NULL" } {
      continue
    }
    set box [[$driver getInst] getBBox]
    set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set sx 0
    set sy 0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2 }]
      set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2 }]
    }
    set n [llength $pins]
    set cx [expr { $sx / $n }]
    set cy [expr { $sy / $n }]
    set distance [ord::dbu_to_microns [expr { abs($cx - $dx) + abs($cy - $dy) }]]
    if { $distance <= $limit_um } {
      continue
    }
    insert_buffer -buffer_cell $master -net $net -load_pins $pins \
      -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
      -buffer_name core_clock_leaf_$count -net_name core_clock_leaf_net_$count
    utl::info FLW 887 [format "Leaf buffer core_clock_leaf_%d for %d registers of %s, %.1f um from its driver." \
                         $count $n $name $distance]
    incr count
  }
  utl::info FLW 888 "$count leaf buffers placed beside their registers."
}

place_leaf_buffers $::env(CTS_LEAF_MAX_UM) $::env(CTS_TAP_BUFFER)

# A leaf buffer at its registers' centre leaves a register placed far
# from the others of its leaf at the end of a long wire: in top-r11 the
# request hub's lane-1 slot-0 leaf reached entry[10] 105 um from its
# BUFx12, with seven registers within 12 um of it, and sign-off read
# 103 ps of clock slew at TT there. Registers further than
# CTS_SPLIT_MAX_UM from their leaf buffer get a buffer of their own
# (eco_leaf.tcl, which the timing ECO runs too).
if { [info exists ::env(CTS_SPLIT_MAX_UM)] && $::env(CTS_SPLIT_MAX_UM) > 0 } {
  set ::env(ECO_LEAF_MAX_UM) $::env(CTS_SPLIT_MAX_UM)
  set ::env(LEAF_SPLIT_PREFIX) core_clock_split
  source $::env(TOP_FLOW)/eco_leaf.tcl
}
estimate_parasitics -placement

proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc cell_pin { inst port } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] == $port } {
      return $pin
    }
  }
  utl::error FLW 884 "[get_full_name $inst] has no pin $port."
}

proc output_net { inst } {
  return [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# Nets below a net, through buffers, that clock registers, as
# {input pin of the net's driver, register clock pins}, and the clock
# gates reached. The builder's dummy loads (inverters) are no registers.
proc leaves_below { net } {
  set leaves {}
  set gates {}
  set queue [list [list $net {}]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net input
    set queue [lrange $queue 1 end]
    set registers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cells -quiet -of_objects $inst]
      if { $cell == {} || [get_property $cell is_inverter] } {
        continue
      }
      if { [string match ICG* [get_name $cell]] } {
        lappend gates $inst
      } elseif { [get_property $cell is_buffer] } {
        set output [output_net $inst]
        if { $output != {} } {
          lappend queue [list $output [cell_pin $inst A]]
        }
      } else {
        lappend registers $pin
      }
    }
    if { $registers != {} } {
      lappend leaves [list $input $registers]
    }
  }
  return [list $leaves $gates]
}

# =================================================================
# Aim
# =================================================================

set file [open $::env(BANK_SLOW_LIB)]
set text [read $file]
close $file
set inside {}
foreach kind {min max} {
  if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
         $text -> value] } {
    utl::error FLW 880 "$::env(BANK_SLOW_LIB) gives no ${kind}_clock_tree_path."
  }
  lappend inside $value
}
set bank_arrivals {}
foreach bank [get_cells -filter "ref_name == dir_bank" *] {
  lappend bank_arrivals [arrival [cell_pin $bank clk]]
}
set target [expr { [mean $bank_arrivals] + [mean $inside] }]
# The bank port budgets count from the midpoint of the early and late
# clock arrival at the banks' registers (check_bank_budgets.tcl, the
# specification's budgets). Flat timing of top-r16 read that midpoint at
# 502.8 to 506.3 ps at SS, with the banks' clock pins at 330.3 to 334.5
# ps (5 ps earlier than this stage's 337.2 ps), while the top's
# registers' late arrival averaged 533.6 ps, and the response hub's slot
# registers, which the banks' response outputs feed, 557.6 ps. Those
# slots missed hold at FF, and the banks' output hold and input setup
# budgets were missed at 547 ports in func at SS. CTS_AIM_OFFSET_PS
# moves the aim earlier by part of that: the earliest top registers
# already sat 6 ps after the banks' earliest, and the skew across both
# levels (94.7 ps of at most 100) left no room to move them further
# while the response hub's latest registers stayed late.
set aim_offset [expr { [info exists ::env(CTS_AIM_OFFSET_PS)] && $::env(CTS_AIM_OFFSET_PS) != "" ? $::env(CTS_AIM_OFFSET_PS) : 0 }]
set view_target $target
set target [expr { $target + $aim_offset }]
utl::info FLW 881 [format "Bank clock pins %.1f to %.1f ps, top registers aimed at %.1f ps (the view's middle %.1f ps, offset %.1f ps)." \
  [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals] $target $view_target $aim_offset]

# =================================================================
# Groups and leaves
# =================================================================
# A group is {pin ahead of which a chain goes, register pins}. A free
# tap's group holds the registers of its own tree, a gate's group those
# below the gate.

set groups {}
set leaves {}
set gate_insts {}
foreach tap [get_cells core_tap_*_free] {
  lassign [leaves_below [output_net $tap]] tap_leaves
  set registers [concat {*}[lmap leaf $tap_leaves { lindex $leaf 1 }]]
  lappend groups [list [cell_pin $tap A] $registers]
  foreach leaf $tap_leaves {
    if { [lindex $leaf 0] != {} } {
      lappend leaves $leaf
    }
  }
}
foreach tap [get_cells core_trunk_*_gated] {
  lassign [leaves_below [output_net $tap]] tap_leaves gates
  lappend gate_insts {*}$gates
}
foreach gate $gate_insts {
  lassign [leaves_below [output_net $gate]] gate_leaves
  set registers [concat {*}[lmap leaf $gate_leaves { lindex $leaf 1 }]]
  if { $registers != {} } {
    lappend groups [list [cell_pin $gate CLK] $registers]
  }
  foreach leaf $gate_leaves {
    if { [lindex $leaf 0] != {} } {
      lappend leaves $leaf
    }
  }
}

proc report_spread { stage } {
  global groups target
  set all {}
  foreach group $groups {
    foreach pin [lindex $group 1] {
      lappend all [arrival $pin]
    }
  }
  utl::info FLW 882 [format "%-8s %5d registers in %3d groups, %.1f to %.1f ps, mean %.1f (aim %.1f)" \
    $stage [llength $all] [llength $groups] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [mean $all] $target]
}

# =================================================================
# Delay chains
# =================================================================

set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set delay_count 0

# count delay buffers ahead of one input pin, placed at its cell
proc delay_chain { pin count } {
  global block delay_master delay_count
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set name core_clock_delay_$delay_count
    incr delay_count
    set inst [odb::dbInst_create $block $delay_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
}

# Chains for every early entry of a list, rounded up or down
proc add_chains { entries step rounding } {
  global target
  set added 0
  foreach entry $entries {
    lassign $entry pin registers
    set early [expr { $target - [mean [lmap register $registers { arrival $register }]] }]
    set count [expr { int([tcl::mathfunc::$rounding [expr { $early / $step }]]) }]
    if { $count > 0 } {
      delay_chain $pin $count
      incr added $count
    }
  }
  estimate_parasitics -placement
  return $added
}

proc delay_step { default } {
  set measured {}
  foreach inst [get_cells -quiet core_clock_delay_*] {
    lappend measured [expr { [arrival [cell_pin $inst Y]] - [arrival [cell_pin $inst A]] }]
  }
  return [expr { $measured == {} ? $default : [mean $measured] }]
}

# =================================================================
# Early taps for late gates
# =================================================================
# A gate whose registers arrive more than CTS_LATE_GATE_PS after the
# aim, because its tree spans a long way, is fed through a buffer of
# its own from the trunk node nearest to it that is early enough. The
# chains below then bring it to the aim.

set trunk_nodes {}
foreach inst [get_cells core_trunk_*] {
  set name [get_name $inst]
  if { ![string match *_u_bank* $name] && ![string match *_gated $name] && ![string match *_registers $name] } {
    lappend trunk_nodes $inst
  }
}
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set early_taps 0
set node_taps [dict create]
set taps_per_node [expr { [info exists ::env(CTS_EARLY_TAPS_PER_NODE)] ? $::env(CTS_EARLY_TAPS_PER_NODE) : 1000 }]
foreach group $groups {
  lassign $group pin registers
  set late [expr { [mean [lmap register $registers { arrival $register }]] - $target }]
  if { [get_property $pin lib_pin_name] != "CLK" || $late <= $::env(CTS_LATE_GATE_PS) } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set gate [$iterm getInst]
  lassign [$gate getLocation] gate_x gate_y
  set wanted [expr { [arrival $pin] - $late - $::env(CTS_DELAY_STEP_PS) }]
  set best {}
  foreach node $trunk_nodes {
    if { [arrival [cell_pin $node Y]] > $wanted } {
      continue
    }
    if { [dict exists $node_taps [get_name $node]]
         && [dict get $node_taps [get_name $node]] >= $taps_per_node } {
      continue
    }
    lassign [[sta::sta_to_db_inst $node] getLocation] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $node]
    }
  }
  if { $best == {} } {
    utl::warn FLW 885 "No trunk node is early enough for [$gate getName]."
    continue
  }
  dict incr node_taps [get_name [lindex $best 1]]
  set source [sta::sta_to_db_net [output_net [lindex $best 1]]]
  set name core_trunk_early_$early_taps
  incr early_taps
  set tap [odb::dbInst_create $block $trunk_master $name]
  $tap setLocation $gate_x $gate_y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$tap findITerm A] connect $source
  [$tap findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 886 [format "%s, %.1f ps late, fed from %s." [$gate getName] $late [get_name [lindex $best 1]]]
}
estimate_parasitics -placement

report_spread before

# Groups are delayed short of the aim, with CTS_DELAY_STEP_PS a buffer,
# and the leaves are then brought to it with the step measured.
set added [add_chains $groups $::env(CTS_DELAY_STEP_PS) floor]
set step [delay_step $::env(CTS_DELAY_STEP_PS)]
report_spread groups
utl::info FLW 883 [format "Groups took %d delay buffers, %.1f ps each." $added $step]

for { set pass 1 } { $pass <= 2 } { incr pass } {
  set added [add_chains $leaves $step round]
  set step [delay_step $step]
  report_spread leaves$pass
  utl::info FLW 883 [format "Leaves took %d delay buffers, %.1f ps each." $added $step]
}

detailed_placement
estimate_parasitics -placement
report_spread placed

# Forwarded clocks from leaves of the balanced tree
source $::env(TOP_FLOW)/cts_finish.tcl
