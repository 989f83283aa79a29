# =================================================================
# cts_setup.tcl  clock wire model and forwarded clocks before the tree
# =================================================================
# The platform estimates clock wires at 51 ohm/um, while the tree is
# routed on CTS_WIRE_LAYER and its neighbours at about 19 ohm/um, so the
# tree is built against that layer's resistance and capacitance. The
# bank clock pins stay on the tree as plain sinks.
#
# The forwarded clock ports in CTS_FORWARDED_PORTS are taken off the
# core clock net here, with the port buffer before each of them, so
# that the builder does not treat them as sinks at the root.
# cts_finish.tcl drives each port from a leaf of the built tree beside
# the port registers.
#
# The builder's latency balancing stops with signal 11 (in
# dbBTerm::getBBox) when a clock is defined on a macro's output pin, as
# core_clk is on u_pll/clk_out. With CTS_CORE_ROOT_PIN set, core_clk is
# defined on that pin (the mux output) in this session instead, and the
# forwarded clocks generated from it are dropped, so that balancing can
# run. cts_finish.tcl reads the SDC again.

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Core clock at the mux output
if { [env_var_exists_and_non_empty CTS_CORE_ROOT_PIN] } {
  set core_period [get_property [get_clocks core_clk] period]
  delete_generated_clock [get_clocks $::env(CTS_FORWARDED_PORTS)]
  create_clock -name core_clk -period $core_period [get_pins $::env(CTS_CORE_ROOT_PIN)]
  utl::info FLW 865 "core_clk defined on $::env(CTS_CORE_ROOT_PIN) for the tree."
}

set block [ord::get_db_block]
foreach port $::env(CTS_FORWARDED_PORTS) {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 860 "No forwarded clock port $port on a net."
  }
  set net [$bterm getNet]
  $bterm disconnect
  set forward [odb::dbNet_create $block ${port}_forward]
  $forward setSigType CLOCK
  $bterm connect $forward

  # A buffer left driving nothing goes with its net
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        utl::info FLW 861 "Removed [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getName] before $port."
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 862 "Took $port off the core clock net for the tree."
}
