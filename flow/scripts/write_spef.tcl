# =================================================================
# write_spef.tcl  extracted parasitics of a routed block, one corner
# =================================================================
# Extracts SPEF_DB with the platform's rules as the final report does,
# and writes the result for SESSION_CORNER. The ASAP7 rules hold a single
# model (index 0), so every corner extracts the same values, and the
# corner only names the process corner of the session.

read_db $::env(SPEF_DB)

define_process_corner -ext_model_index 0 $::env(SESSION_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
utl::info FLW 950 "Wrote $::env(SPEF_FILE) at corner $::env(SESSION_CORNER)."
