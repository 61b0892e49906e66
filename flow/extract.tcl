# Parasitics of the routed wires for the engineering change stage, in a session of its own.
# extract_parasitics rebuilds each net's wire in the database in driver-to-load order and drops most of
# the router's patch rectangles: on a routed probe block, write_def printed 566 patches before it and 59
# after. A database written after it no longer holds the router's wires, and the GDS streamed from it
# lacked M2 shapes that the database gave (sign-off's lvs, gds/wires). This session writes the SPEF only
# and saves no database.
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_INPUT)
# The platform's rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
