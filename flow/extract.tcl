# Parasitics of one routed database from the kit's extraction rules, in a
# session of its own: extraction drops the router's patches from the
# database in memory, so a session that writes a database must not run it.
# EXTRACT_DB names the database, EXTRACT_SPEF the file written.

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
