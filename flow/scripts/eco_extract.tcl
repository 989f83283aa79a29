# =================================================================
# eco_extract.tcl  named and extracted routed database for the timing ECO
# =================================================================
# Nets named as instances are renamed (eco_procs.tcl), the database is
# written, and only then extracted: extract_parasitics changes the wires
# in memory, and a database written after it read 290 violations of the
# router's own check (184 Short, 72 Rect Only, 34 Min Area) in a box of
# 40 x 40 um of top-r6, where the same database written before it read
# none. The timing ECO reads this database and the SPEF in a session of
# its own.

source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(FLOW_SCRIPTS)/report_corners.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE_NAME) $::env(ECO_SDC_NAME)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
rename_instance_named_nets $block
write_db $::env(ECO_NAMED_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(ECO_SPEF)
}
report_corner_slack eco_extracted
