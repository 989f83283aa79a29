# =================================================================
# place_global.tcl  port gates, the spine and scan chains after global placement
# =================================================================

source $::env(TOP_FLOW)/place_gates.tcl
source $::env(TOP_FLOW)/place_spine.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
