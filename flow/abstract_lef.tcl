# Abstract of the final layout for the integrating level

read_db $::env(ABSTRACT_DB)

# Every layer in use is blocked over the whole outline, M8 and M9 too, so the
# integrating level routes nothing across the block and meets its supplies
# only at the strap pins.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
