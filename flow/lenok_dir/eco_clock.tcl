# =================================================================
# eco_clock.tcl  core clock balanced again on the extracted database
# =================================================================
# Sourced by the timing ECO (ECO_CLOCK_TCL) after it has read the
# extracted parasitics and before it repairs timing, so that the repair
# sees the clock as it will be and every cell added here is legalized
# and routed with the repair's own.
#
# The tree stage aims the trunk and the top's registers with placement
# estimates, and the trunk is routed on its wide layers afterwards. In
# top-r10 the routed trunk then brought the clock pins of banks 0, 1, 6
# and 7 (columns 0 and 1) 29 ps before those of banks 2 to 5, where the
# estimate had them within 0.8 ps, and flat timing read 121.4 ps of skew
# across both levels at SS: from a top register of the reset control at
# 469.0 ps to a register of bank 3 at 590.4 ps, with the SRAM clock pins
# of the early banks at 474.0 ps next.
#
# 1. A bank whose clock pin arrives more than ECO_CLOCK_BANK_TOL_PS
#    before the latest one gets delay buffers (CTS_DELAY_BUFFER) ahead
#    of its tap buffer, as many whole steps as fit in the gap: rounded
#    up, the early banks' registers would pass the latest ones and the
#    insertion limit.
# 2. The earliest sink of the banks then lies at the earliest bank pin
#    plus the view's min_clock_tree_path. Flat timing, which reads the
#    bank's own netlist and parasitics, put the SRAM clock pins of
#    top-r10 11.7 ps after that and the registers 13.5 ps after the
#    view's max_clock_tree_path (ECO_CLOCK_VIEW_OFFSET_PS). Every leaf
#    net of the top whose earliest register lies below that bound, plus
#    ECO_CLOCK_LEAF_MARGIN_PS, gets delay buffers ahead of its driving
#    buffer, rounded up, so that no top register is the earliest sink.
#
# The step of one delay buffer is the mean delay of the tree's own
# delay chains (core_clock_delay_*), read here with the extracted
# parasitics.

global block

proc balance_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc balance_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc balance_pin { inst port } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] == $port } {
      return $pin
    }
  }
  utl::error FLW 920 "[get_full_name $inst] has no pin $port."
}

# count delay buffers ahead of the input pin iterm, at its cell
proc balance_chain { iterm count master } {
  global block balance_count
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set name core_clock_balance_$balance_count
    incr balance_count
    set inst [odb::dbInst_create $block $master $name]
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

set block [ord::get_db_block]
set balance_count 0
set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
if { $master == "NULL" } {
  utl::error FLW 921 "No master $::env(CTS_DELAY_BUFFER)."
}

set steps {}
foreach inst [get_cells -quiet core_clock_delay_*] {
  lappend steps [expr { [balance_arrival [balance_pin $inst Y]] - [balance_arrival [balance_pin $inst A]] }]
}
if { $steps == {} } {
  utl::error FLW 922 "No delay buffer of the tree (core_clock_delay_*) to measure a step on."
}
set step [balance_mean $steps]

# -----------------------------------------------------------------
# Bank clock pins
# -----------------------------------------------------------------

set banks {}
foreach bank [get_cells -filter "ref_name == dir_bank" *] {
  lappend banks [list $bank [balance_arrival [get_pins [get_full_name $bank]/clk]]]
}
if { [llength $banks] != 8 } {
  utl::error FLW 923 "Found [llength $banks] banks, not 8."
}
set latest [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 1 }]]
set expected {}
foreach item $banks {
  lassign $item bank value
  set count [expr { int(floor(($latest - $value) / $step)) }]
  if { $latest - $value <= $::env(ECO_CLOCK_BANK_TOL_PS) } {
    set count 0
  }
  if { $count > 0 } {
    set pin [get_pins [get_full_name $bank]/clk]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      utl::error FLW 924 "The clock pin of [get_full_name $bank] has [llength $drivers] drivers."
    }
    set tap [get_cells -of_objects [lindex $drivers 0]]
    balance_chain [sta::sta_to_db_pin [balance_pin $tap A]] $count $master
  }
  lappend expected [expr { $value + $count * $step }]
  utl::info FLW 925 [format "%s clock pin at %.1f ps, %d delay buffers ahead of its tap, about %.1f ps after." \
                       [get_full_name $bank] $value $count [lindex $expected end]]
}

# -----------------------------------------------------------------
# Early leaves of the top
# -----------------------------------------------------------------

set file [open $::env(BANK_SLOW_LIB)]
set text [read $file]
close $file
if { ![regexp "timing_type : min_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
       $text -> inside_min] } {
  utl::error FLW 926 "$::env(BANK_SLOW_LIB) gives no min_clock_tree_path."
}
set bound [expr { [tcl::mathfunc::min {*}$expected] + $inside_min + $::env(ECO_CLOCK_VIEW_OFFSET_PS) \
                    + $::env(ECO_CLOCK_LEAF_MARGIN_PS) }]

set leaves [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] == "dir_bank" } {
    continue
  }
  set name [get_full_name [get_nets -of_objects $pin]]
  set value [balance_arrival $pin]
  if { ![dict exists $leaves $name] || $value < [dict get $leaves $name] } {
    dict set leaves $name $value
  }
}
set delayed 0
set added 0
set skipped {}
dict for {name value} $leaves {
  if { $value >= $bound } {
    continue
  }
  set drivers [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  set driver [lindex $drivers 0]
  set cell [get_cells -of_objects $driver]
  if { [llength $drivers] != 1 || ![string match BUF* [get_property $cell ref_name]] } {
    lappend skipped $name
    continue
  }
  set count [expr { int(ceil(($bound - $value) / $step)) }]
  balance_chain [sta::sta_to_db_pin [balance_pin $cell A]] $count $master
  incr delayed
  incr added $count
}
if { $skipped != {} } {
  utl::warn FLW 927 "[llength $skipped] early leaf nets have no single buffer as driver and keep their arrival: $skipped"
}
utl::info FLW 928 [format "Delay step %.1f ps; bound for the top's registers %.1f ps; %d of %d leaf nets took %d delay buffers." \
                     $step $bound $delayed [dict size $leaves] $added]
