# Extraction of a routed database for the post-route hold ECO, in a session of
# its own. extract_parasitics re-encodes the wires of the database that it
# reads and drops the router's patch shapes, so a session that extracts must
# not route or write that database again: the ECO's detailed route on such a
# database read over a million violations in its first pass (r33, r36).
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
