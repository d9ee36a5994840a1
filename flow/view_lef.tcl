# ABSTRACT
# Pins keep the shapes and places of the floorplan, and every layer that the block uses is blocked over the die.
read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
