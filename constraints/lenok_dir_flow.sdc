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
set_output_delay {*}$core_ports -min -add_delay 0 [get_ports -filter "direction == output" ahb_*]
