# =================================================================
# lenok_dir_flow.sdc  functional constraints for placement and repair
# =================================================================
# Times are in ps and capacitances in fF.

# Hold across the core and register clock domains
# In functional mode the two clocks are asynchronous and their crossings
# have no hold check. In shift mode one scan clock drives both trees,
# whose insertion differs by about 320 ps, so crossings from the register
# domain into the core domain (synchronizer first stages, the qualified
# data beside them, the scan_out port of the register chain) miss hold
# there: -358 ps at SS in sign-off run so-top-2 on top-r6. The flow
# therefore times hold across the two clocks (the functional SDC leaves
# out its hold false paths when cross_domain_hold is set). Their periods
# of 1111 and 2000 ps share the edge at 0, which makes the hold
# requirement 0 ps, as in shift mode.
set cross_domain_hold 1

set project_root [expr { [info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [pwd] }]
source [file join $project_root constraints lenok_dir_func.sdc]

# Scan enable left free
# With scan_en held at 0 the resizer leaves its 13,761-pin net without a
# buffer tree, and hold repair skips the scan paths. The flow therefore
# times both values; sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]


# AHB outputs in shift mode
# In shift mode the AHB ports keep their budgets against the mean arrival
# of scan_clk, which the core tree's registers set, while the register
# tree launches the AHB outputs some 350 ps earlier: the partial sign-off
# run on top-r8 read -203 ps of output hold at SS there (34 endpoints).
# The flow therefore adds that requirement to the functional one: a zero
# minimum output delay against the core clock's mean register arrival,
# timed across the two clocks as above, so that hold repair delays these
# outputs. No setup check comes with it.
# route_hold.tcl repairs these outputs once more after global routing
# with a margin (GRT_AHB_HOLD_MARGIN), since the estimate there reads
# them kinder than extraction does, and keeps the margin for the timing
# ECO on the routed wires.
set_output_delay {*}$core_ports -min -add_delay 0 [get_ports -filter "direction == output" ahb_*]

# Port input hold in shift mode
# In shift mode the port budgets count from the mean scan_clk arrival
# over both trees, which the register tree's earlier flops pull ahead of
# the core registers' mean: so-top-5 read hold at req1_data[44] of -9.7,
# -12.5 and -13.5 ps in func and -22.4, -21.7 and -20.2 ps in shift at
# SS, TT and FF, 12.7 ps apart at most. The flow adds that requirement,
# rounded up to 15 ps, to the core clock's input ports, so that hold
# repair closes both modes.
set core_inputs [get_ports -filter "direction == input" {req* rsp* pull_* reply_*}]
set_input_delay {*}$core_ports -min -add_delay -15 $core_inputs

# Response hub setup margin
# Against extraction, the global-routing estimate reads the response
# hub's long spine nets 11 to 14% light (coupling and vias), and top-r10
# lost 19 to 56 ps of setup on the hub's endpoints from global routing to
# extraction, against about 1 ps elsewhere. Until detailed routing the
# hub's registers take that much more setup uncertainty, so that the
# repairs before it leave the margin; route_hold.tcl removes it after
# global routing, before the route stage's SDC is written.
set hub_setup_margin 45
set hub_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if { [string match u_response_hub.* [get_full_name $pin]] } {
    lappend hub_clock_pins $pin
  }
}
# A clock pin's own uncertainty replaces its clock's for both checks, so
# while this margin is in, hold on these pins is timed with no
# uncertainty: release 1.0's top read -6.2 ps of hold at FF there. Set
# on the pins as well, the clock's 10 ps of hold stopped the repair
# after the tree early (RSZ-0064) with 42 buffers against 2,731 and left
# -31.5 ps at FF elsewhere (trial top-s5), so the repairs before
# routing still time these pins' hold without uncertainty; top-r14 read
# -6.4 ps at FF on the hub's port-1 skid registers after extraction.
if { $hub_clock_pins != {} } {
  set_clock_uncertainty -setup [expr { 33 + $hub_setup_margin }] $hub_clock_pins
}
