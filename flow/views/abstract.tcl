read_db $::env(DB)

source flow/views/supply_pins.tcl
keep_supply_pins_on $::env(SUPPLY_LAYER)

write_abstract_lef -bloat_occupied_layers $::env(LEF)
