# Liberty model of the final layout in one mode at one corner

foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# The mode's standalone constraints, without drivers at the ports
# A driver on the clock port would be counted into every arc of the model, and
# the integrating level times its own driver anyway.
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_NAME) -cell_name raffia_dpd $::env(MODEL_LIB)
