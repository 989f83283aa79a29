# =================================================================
# route_setup.tcl  port budgets and repair before global routing
# =================================================================
# The SDC named by TIMING_SDC_FILE is read again with the tree built,
# so that the port budgets count from the mean clock arrival at the
# port registers. Setup and hold are then repaired at every corner.

source $::env(FLOW_SCRIPTS)/report_corners.tcl

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack cts

# Slew with margin for routed wires
# The flow's repair after global routing is skipped (its incremental
# route stopped top-r2 with GRT-0116), so slew and load are repaired
# here against the placement estimates with a wider margin.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)

repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack cts_repair

# Layer adjustments
# Over a bank the top has only M7, and global routing's vertical
# overflow in top-r2 lay over the north row; its straps already take
# their tracks, so M7 keeps more of the rest. ROUTE_LAYER_ADJUSTMENTS
# lists "layer adjustment" pairs that replace the platform's flat
# figure from the floorplan.
foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing over the banks, see route_banks.tcl
source $::env(GLOBAL_ROUTE_BANKS_TCL)
