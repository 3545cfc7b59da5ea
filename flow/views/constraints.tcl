foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
read_spef $::env(SPEF)

# Read as sign-off reads them, so that the port budgets count from the clock
# arrival at a register of this layout, which the written file names.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(OUT)
