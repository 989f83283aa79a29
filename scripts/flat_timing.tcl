# =================================================================
# flat_timing.tcl  both levels flat in sta, one mode and corner
# =================================================================
# Run by flat_timing.py from the project root, which sets the FLAT_*
# variables. With FLAT_DESIGN = dir_bank the bank is timed alone.

set design $::env(FLAT_DESIGN)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

set results [dict create design $design mode $mode corner $corner]
set failures {}

proc record { key value } {
  dict set ::results $key $value
}

proc fail { text } {
  lappend ::failures $text
  puts "MISS $text"
}

# The kit's Liberty puts timing groups on some output ports, which sta
# ignores with one warning each. They are silenced to keep the log short.
suppress_msg 1212

# =================================================================
# Liberty
# =================================================================

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {ss SS ff FF} $corner]
foreach vt {L R SL} {
  foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 "" SIMPLE 211120 .gz} {
    read_liberty $kit/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_${date}.lib${suffix}
  }
}

# The SRAM views are typical only and serve both corners
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeregfile_64x64.lib
read_liberty views/core_pll_${corner}.lib

# =================================================================
# Netlists
# =================================================================

# The bank comes in as a module, so its Liberty view is never read
read_verilog $::env(FLAT_BANK_NETLIST)
if { $design != "dir_bank" } {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
link_design -no_black_boxes $design

set banks [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == dir_bank" *] { get_full_name $cell }]]
record banks [llength $banks]
if { $design != "dir_bank" && [llength $banks] != $::env(FLAT_BANK_COUNT) } {
  fail "[llength $banks] dir_bank instances, expected $::env(FLAT_BANK_COUNT)"
}
record cells [sta::network_leaf_instance_count]

# =================================================================
# Parasitics
# =================================================================

# For the whole slice FLAT_TOP_SPEF holds the top's nets with the bank's
# port nets joined in, and FLAT_BANK_SPEF the bank's inner nets, which
# are read once for each placement.
if { $design != "dir_bank" } {
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
  set level_spef $::env(FLAT_TOP_SPEF)
} else {
  set level_spef $::env(FLAT_BANK_SPEF)
}
read_spef $level_spef

# =================================================================
# Constraints
# =================================================================

set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A kit clock gate whose SE is held at 1 passes no rising edge in sta,
# which leaves every register behind it untimed in shift mode. Those SE
# pins are marked don't-care instead, so the gate passes the clock. They
# are then endpoints without an arrival and are not counted below.
set held_gates {}
foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == SE" *] {
  set cell [get_property [$pin instance] ref_name]
  if { [string match ICG* $cell] && [sta::pin_sim_logic_value $pin] == 1 } {
    lappend held_gates $pin
  }
}
record held_gate_enables [llength $held_gates]
if { $held_gates != {} } {
  suppress_msg 1521
  set_logic_dc $held_gates
}
set held_names [lmap pin $held_gates { get_full_name $pin }]

# The SDC sets port loads after the parasitics were read, and sta keeps
# the old loads on those nets until the level that owns the ports is
# read again.
read_spef $level_spef

# =================================================================
# Setup and hold
# =================================================================

set paths $::env(FLAT_PATHS)
set fields {slew cap input_pin fanout}
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -sort_by_slack -fields $fields -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
  -sort_by_slack -fields $fields -digits 1 > $out/hold.rpt

# With no timed path sta returns an infinite slack, in seconds
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if { abs($worst) > 1.0 } {
    fail "no timed $check path"
    record ${check}_wns none
  } else {
    record ${check}_wns [format %.1f [sta::time_sta_ui $worst]]
  }
  record ${check}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  set violations [sta::endpoint_violation_count $side]
  record ${check}_violations $violations
  if { $violations > 0 } {
    fail "$violations $check violations, worst [dict get $results ${check}_wns] ps"
  }
}
record endpoints [sta::endpoint_count]

# =================================================================
# Constraint and annotation checks
# =================================================================

check_setup -verbose > $out/check_setup.rpt
set stream [open $out/check_setup.rpt]
set lines [split [read $stream] \n]
close $stream
set unconstrained 0
set setup_warnings 0
set listed {}
foreach line $lines {
  if { [regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?} $line -> count] } {
    set listed unconstrained
  } elseif { [string match Warning* $line] } {
    set listed other
    incr setup_warnings
  } elseif { $listed == "unconstrained" && [string trim $line] ni [concat {""} $held_names] } {
    incr unconstrained
  }
}
record unconstrained $unconstrained
record check_setup_warnings $setup_warnings
if { $unconstrained > 0 } {
  fail "$unconstrained unconstrained endpoints"
}
if { $setup_warnings > 0 } {
  fail "check_setup reports $setup_warnings other warnings"
}

# A driver whose output is left open, such as a dummy clock load that
# the tree builder adds, has no net to annotate and is not counted; nor
# is an input port whose net reaches no pin, such as the unused upper
# bits of the request data ports, which the router gives no wire and
# the extractor no parasitics (77 such ports on top-r10).
proc net_has_loads { net } {
  set loads 0
  set pins [$net connected_pin_iterator]
  while { [$pins has_next] } {
    if { [[$pins next] is_load] } {
      incr loads
    }
  }
  $pins finish
  return [expr { $loads > 0 }]
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set lines [split [read $stream] \n]
close $stream
set unannotated 0
set partial 0
set open_drivers 0
set unloaded_ports 0
set understood 0
set listed unannotated
foreach line $lines {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set listed unannotated
    incr understood
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set listed partial
    incr understood
  } elseif { [string trim $line] != "" } {
    set pin [sta::find_pin [string trim $line]]
    if { $pin != "NULL" && [$pin is_top_level_port] } {
      set net [[$pin term] net]
    } elseif { $pin != "NULL" } {
      set net [$pin net]
    }
    if { $pin == "NULL" } {
      fail "annotation report names an unknown pin [string trim $line]"
    } elseif { $net == "NULL" } {
      incr open_drivers
    } elseif { [$pin is_top_level_port] && ![net_has_loads $net] } {
      incr unloaded_ports
    } else {
      incr $listed
    }
  }
}
if { $understood != 2 } {
  fail "annotation report not understood"
}
record unannotated $unannotated
record partially_annotated $partial
record open_drivers $open_drivers
record unloaded_ports $unloaded_ports
if { $unannotated + $partial > 0 } {
  fail "$unannotated unannotated and $partial partially annotated drivers"
}

# =================================================================
# Level checks
# =================================================================

foreach script $::env(FLAT_CHECKS) {
  source $script
}

# =================================================================
# Result
# =================================================================

record misses [llength $failures]
set stream [open $out/summary.txt w]
dict for {key value} $results {
  puts $stream [format "%-22s %s" $key $value]
}
foreach text $failures {
  puts $stream [format "%-22s %s" miss $text]
}
puts $stream "complete"
close $stream

if { [llength $failures] > 0 } {
  puts "FLAT TIMING $mode $corner FAILED: [llength $failures] misses"
  exit 1
}
puts "FLAT TIMING $mode $corner PASSED"
exit 0
