# Liberty model of the final layout at one corner

foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# Constraints after the tree, without drivers at the ports
# A driver on the clock port would be counted into every arc of the model, and
# the integrating level times its own driver anyway.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_NAME) -cell_name raffia_dpd $::env(MODEL_LIB)
