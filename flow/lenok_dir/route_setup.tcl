# =================================================================
# route_setup.tcl  port budgets and repair before global routing
# =================================================================
# The SDC named by TIMING_SDC_FILE is read again with the tree built,
# so that the port budgets count from the mean clock arrival at the
# port registers. Setup and hold are then repaired at every corner.

source $::env(FLOW_SCRIPTS)/report_corners.tcl

# The flow applies DONT_USE_CELLS only after this hook, so it is applied
# here, with the platform's HB delay cells freed for hold repair. On
# top-r5's tree database, repair with the list in full took 9,856 BUFx2
# hold buffers and left -40.0 ps hold at SS; with HB4xp67 it took 4,977
# and met hold at SS (top-r6 record, hold-cell trial).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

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

# The flow's own repair after global routing reads SLEW_MARGIN and
# CAP_MARGIN when it runs, after this hook
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(GRT_SLEW_MARGIN)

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
