foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The session holds one corner's libraries only: with several loaded, every
# model takes the slow corner's clock to output.
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(VIEW)
