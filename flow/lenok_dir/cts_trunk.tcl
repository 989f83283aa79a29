# =================================================================
# cts_trunk.tcl  core clock trunk with bank and register taps
# =================================================================
# The trunk and the bank taps are placed here and never rebuilt. This
# script appends -clk_nets to CTS_ARGS, so the tool builds trees only
# below the register taps and on the other clock nets.

source $::env(TOP_FLOW)/cts_setup.tcl

# The flow sources this file inside a procedure
global trunk_master max_segment column_x west_edge

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set tap_master   [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]
set max_segment  [expr { round($::env(CTS_TRUNK_SEGMENT) * $dbu) }]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Buffer centred on x y, driven by input, with a new clock net on its output
proc clock_buffer { master name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers from one point to another in a straight line, the last at the end
proc trunk_leg { name input from to } {
  global trunk_master max_segment
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil(double($length) / $max_segment))) }]
  set net $input
  for { set i 1 } { $i <= $count } { incr i } {
    set x [expr { $x0 + ($x1 - $x0) * $i / $count }]
    set y [expr { $y0 + ($y1 - $y0) * $i / $count }]
    set net [clock_buffer $trunk_master ${name}_$i $x $y $net]
  }
  return $net
}

# =================================================================
# Clock gates over tall register sets
# =================================================================
# The spine runs east-west, and most gates' registers lie along it, where
# the builder's tree follows them. The request hub's lane-1 slot gates
# clock 64 registers each in a column 129 um tall beside the spine as
# well (top-r11's placement), and those registers were the latest of the
# top: 602.2 ps at SS in flat timing, against the banks' 505.8 to
# 568.0 ps. A gate whose registers span more than CTS_GATE_CLONE_UM in
# y gets a clone of itself, with the same clock, enable and test enable,
# at the centre of the registers above the median, which it then clocks.
# The clone hangs on the gated tap like every gate.

proc clone_enable_logic { clone x y } {
  set block [ord::get_db_block]
  set net [[$clone findITerm ENA] getNet]
  set driver ""
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      utl::warn FLW 954 "The enable of [$clone getName] has no driving cell; left shared."
      return
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set logic [$driver getInst]
  set master [$logic getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    utl::warn FLW 954 "The enable of [$clone getName] comes from [$logic getName], not a logic cell; left shared."
    return
  }
  set copy [odb::dbInst_create $block $master [$logic getName]_clone]
  $copy setLocation [expr { $x - [$master getWidth] }] [expr { $y - [$master getHeight] / 2 }]
  $copy setPlacementStatus PLACED
  foreach iterm [$logic getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set enable [odb::dbNet_create $block [$clone getName]_ena]
  [$copy findITerm [[$driver getMTerm] getName]] connect $enable
  [$clone findITerm ENA] disconnect
  [$clone findITerm ENA] connect $enable
  utl::info FLW 955 "[$clone getName]: enable from a copy of [$logic getName] ([$master getName]) beside it."
}

proc clone_tall_gate { inst limit } {
  set block [ord::get_db_block]
  set output [[$inst findITerm GCLK] getNet]
  if { $output == "NULL" } {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center [$iterm getInst]] x y
      lappend loads [list $y $x $iterm]
    }
  }
  if { [llength $loads] < 2 } {
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set low  [lindex $loads 0 0]
  set high [lindex $loads end 0]
  if { $high - $low <= $limit } {
    return 0
  }
  set upper [lrange $loads [expr { [llength $loads] / 2 }] end]
  set sx 0
  set sy 0
  foreach load $upper {
    lassign $load y x
    incr sx $x
    incr sy $y
  }
  set x [expr { $sx / [llength $upper] }]
  set y [expr { $sy / [llength $upper] }]
  # The clone's enable comes from the original's driver: within
  # CTS_GATE_CLONE_REACH_UM of the original, where that is set, on the
  # line to the registers' centre
  if { [info exists ::env(CTS_GATE_CLONE_REACH_UM)] && $::env(CTS_GATE_CLONE_REACH_UM) > 0 } {
    lassign [center $inst] gx gy
    set reach [expr { $::env(CTS_GATE_CLONE_REACH_UM) * [$block getDbUnitsPerMicron] }]
    set distance [expr { abs($x - $gx) + abs($y - $gy) }]
    if { $distance > $reach } {
      set x [expr { round($gx + ($x - $gx) * $reach / $distance) }]
      set y [expr { round($gy + ($y - $gy) * $reach / $distance) }]
    }
  }
  set master [$inst getMaster]
  set name [$inst getName]_clone
  set clone [odb::dbInst_create $block $master $name]
  $clone setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $clone setPlacementStatus PLACED
  foreach pin {CLK ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      utl::error FLW 951 "Clock gate [$inst getName] has nothing on $pin."
    }
    [$clone findITerm $pin] connect $net
  }
  set clone_net [odb::dbNet_create $block ${name}_clk]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  # With CTS_GATE_CLONE_ENABLE = 1 the clone gets its own copy of the
  # logic cell that drives the enable, found back through buffers and
  # placed beside the clone, so that the long wire lies ahead of that
  # cell, driven by its inputs' drivers, instead of after it
  if { [info exists ::env(CTS_GATE_CLONE_ENABLE)] && $::env(CTS_GATE_CLONE_ENABLE) } {
    clone_enable_logic $clone $x $y
  }
  foreach load $upper {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  utl::info FLW 952 [format "%s: registers over %.1f um in y, %d of %d moved to a clone at (%.1f, %.1f) um." \
                       [$inst getName] [expr { double($high - $low) / [$block getDbUnitsPerMicron] }] \
                       [llength $upper] [llength $loads] \
                       [expr { double($x) / [$block getDbUnitsPerMicron] }] \
                       [expr { double($y) / [$block getDbUnitsPerMicron] }]]
  return 1
}

if { [info exists ::env(CTS_GATE_CLONE_UM)] && $::env(CTS_GATE_CLONE_UM) > 0 } {
  set limit [expr { round($::env(CTS_GATE_CLONE_UM) * $dbu) }]
  set clones 0
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      incr clones [clone_tall_gate $inst $limit]
    }
  }
  utl::info FLW 953 "$clones clock gates cloned at $::env(CTS_GATE_CLONE_UM) um."
}

# =================================================================
# Sinks of the core clock
# =================================================================

set mux {}
foreach inst [$block getInsts] {
  if { [string match $::env(SCAN_CORE_ROOT) [$inst getName]] } {
    set mux $inst
  }
}
if { $mux == {} } {
  utl::error FLW 870 "No core clock mux matches $::env(SCAN_CORE_ROOT)."
}
set root_net [[$mux findITerm Y] getNet]

set bank_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    lappend bank_pins $iterm
  } elseif { [string match ICG* [$master getName]] } {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $bank_pins $gate_pins $register_pins] {
  $iterm disconnect
}
utl::info FLW 871 "Core clock sinks: [llength $bank_pins] bank pins, [llength $gate_pins] clock gates,\
  [llength $register_pins] other registers."

# Bank columns
# The pins of one column face each other across the spine.
set columns {}
set west_edge {}
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend columns [expr { round($x / double($dbu)) }] [list $iterm $x $y]
  set edge [[[$iterm getInst] getBBox] xMin]
  if { $west_edge == {} || $edge < $west_edge } {
    set west_edge $edge
  }
}
set column_keys [lsort -integer [dict keys $columns]]
if { [llength $column_keys] != 4 } {
  utl::error FLW 872 "Expected four bank columns, found [llength $column_keys]."
}
set column_x {}
set pin_y {}
foreach key $column_keys {
  set pins [dict get $columns $key]
  lappend column_x [lindex $pins 0 1]
  foreach pin $pins {
    lappend pin_y [lindex $pin 2]
  }
}
set spine_y [expr { ([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2 }]

# =================================================================
# Trunk
# =================================================================
# The root buffer stands beside the mux, outside the PLL keep-out, and
# the trunk runs north to the spine and east to its middle.

lassign [center $mux] mux_x mux_y
set root_x [expr { $mux_x + [[$mux getMaster] getWidth] }]
set net [clock_buffer $trunk_master core_trunk_root $root_x $mux_y $root_net]
set net [trunk_leg core_trunk_north $net [list $root_x $mux_y] [list $root_x $spine_y]]

lassign $column_x x0 x1 x2 x3
set middle_x [expr { ($x0 + $x3) / 2 }]
set net [trunk_leg core_trunk_east $net [list $root_x $spine_y] [list $middle_x $spine_y]]

# H-tree over the columns
set west_net [trunk_leg core_trunk_west_half $net [list $middle_x $spine_y] [list [expr { ($x0 + $x1) / 2 }] $spine_y]]
set east_net [trunk_leg core_trunk_east_half $net [list $middle_x $spine_y] [list [expr { ($x2 + $x3) / 2 }] $spine_y]]
set column_nets {}
foreach x [list $x0 $x1] index {0 1} {
  lappend column_nets [trunk_leg core_trunk_column$index $west_net [list [expr { ($x0 + $x1) / 2 }] $spine_y] [list $x $spine_y]]
}
foreach x [list $x2 $x3] index {2 3} {
  lappend column_nets [trunk_leg core_trunk_column$index $east_net [list [expr { ($x2 + $x3) / 2 }] $spine_y] [list $x $spine_y]]
}

# =================================================================
# Bank taps
# =================================================================
# Every bank clock pin has its own buffer at the spine edge, so the
# eight pins see the same load and wire.

set inset [expr { 2 * $dbu }]
foreach key $column_keys column_net $column_nets {
  foreach pin [dict get $columns $key] {
    lassign $pin iterm x y
    set bank [[$iterm getInst] getName]
    set toward [expr { $y > $spine_y ? -$inset : $inset }]
    set net [clock_buffer $trunk_master core_trunk_${bank} $x [expr { $y + $toward }] $column_net]
    $iterm connect $net
  }
}

# =================================================================
# Register taps
# =================================================================
# Each register is given to the column nearest to it, or to the west
# column when it lies west of every bank. The register buffer of column
# 0 also feeds the west taps.

proc region_of { iterm } {
  global column_x west_edge
  lassign [center [$iterm getInst]] x y
  if { $x < $west_edge } {
    return west
  }
  set best 0
  foreach column_center $column_x index {0 1 2 3} {
    if { abs($x - $column_center) < abs($x - [lindex $column_x $best]) } {
      set best $index
    }
  }
  return column$best
}

set taps {}
foreach kind {gated free} pins [list $gate_pins $register_pins] {
  foreach iterm $pins {
    dict lappend taps [region_of $iterm],$kind $iterm
  }
}

set register_nets {}
foreach column_net $column_nets x $column_x index {0 1 2 3} {
  dict set register_nets column$index \
    [clock_buffer $trunk_master core_trunk_column${index}_registers $x $spine_y $column_net]
}
dict set register_nets west [dict get $register_nets column0]

# Gated taps
# The clock gates of a region hang directly on one trunk buffer at
# their centre. A tree built by the tool ahead of them took about 60 ps
# more, which the gated registers cannot afford.
# The gates of instances that match CTS_GATED_SPLIT_PATTERNS hang on a
# trunk buffer of their own at their centre, beside the region's one
# (core_trunk_<region>_split_gated). On top-r16, column 1's one gated
# buffer stood at x 269 um between the data hub's station gates and the
# response hub's, drove 30 gates over 275 um of wire, and reached the
# response hub's gates 45 to 70 um away after 34 to 43 ps of wire at FF
# (2 to 5 ps for the 15 to 30 um of the columns at the spine's ends):
# those slot registers were the top's latest, 32 ps after the data
# hub's mean at SS.
set split_patterns [expr { [info exists ::env(CTS_GATED_SPLIT_PATTERNS)] ? $::env(CTS_GATED_SPLIT_PATTERNS) : "" }]
foreach tap [lsort [dict keys $taps]] {
  lassign [split $tap ,] region kind
  if { $kind != "gated" } {
    continue
  }
  set parts [dict create]
  foreach iterm [dict get $taps $tap] {
    set part ""
    foreach pattern $split_patterns {
      if { [string match $pattern [[$iterm getInst] getName]] } {
        set part split_
      }
    }
    dict lappend parts $part $iterm
  }
  dict for {part iterms} $parts {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    set net [clock_buffer $trunk_master core_trunk_${region}_${part}gated $x $y [dict get $register_nets $region]]
    foreach iterm $iterms {
      $iterm connect $net
    }
    utl::info FLW 873 [format "Gated tap %-8s %5d clock gates%s at %.1f, %.1f um" $region [llength $iterms] \
                         [expr { $part == "" ? "" : " (split)" }] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}

# Free taps
# The tool builds the tree of each free tap from a buffer beside the
# column's register buffer.
set tap_nets {}
foreach tap [lsort [dict keys $taps]] {
  lassign [split $tap ,] region kind
  if { $kind != "free" } {
    continue
  }
  set input [dict get $register_nets $region]
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [center [$iterm getInst]] x y
    }
  }
  set net [clock_buffer $tap_master core_tap_${region}_free $x $y $input]
  foreach iterm [dict get $taps $tap] {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  utl::info FLW 873 [format "Free tap  %-8s %5d registers" $region [llength [dict get $taps $tap]]]
}

# =================================================================
# Trunk wiring rule
# =================================================================

# Double width and spacing on every layer while the tree is built and
# timed: the placement estimate scales a net's wire resistance by the
# width of its rule's first layer, and the trunk is aimed with that. Once
# global routing is done, route_trunk.tcl binds the trunk to its wide
# layers and gives it a rule of double width there only.
create_ndr -name core_trunk -width {*2} -spacing {*2}
foreach net [$block getNets] {
  if { [string match core_trunk_* [$net getName]] } {
    assign_ndr -ndr core_trunk -net [$net getName]
  }
}

# =================================================================
# Nets for the builder
# =================================================================
# Trees are built only on the register taps and on every other net that
# clocks a register or clock gate, gated nets and the fabric tree
# included. The trunk and bank nets are left as placed.

set clock_nets $tap_nets
set sinks [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]]
foreach pin $sinks {
  set net [get_nets -quiet -of_objects $pin]
  if { $net == {} } {
    continue
  }
  set name [[sta::sta_to_db_net $net] getName]
  if { ![string match core_trunk_* $name] && ![string match core_tap_* $name] } {
    lappend clock_nets $name
  }
}
set clock_nets [lsort -unique $clock_nets]

# The builder splits the list at spaces and looks each name up in the
# database, so the names go in as one plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
utl::info FLW 874 "Trees on [llength $clock_nets] clock nets."
