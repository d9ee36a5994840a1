# LIBERTY OF ONE MODE AND CORNER
# Each view is written in a session of its own: with several corners loaded, the fast view took the slow
# corner's clock-to-output. The SDC is the mode's hand-off SDC without its driving cells, which the model would
# otherwise count into every arc.
set corner [string tolower $::env(CORNER)]
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(LIBRARY) $::env(OUT_LIB)
