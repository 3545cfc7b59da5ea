# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 straps up and M6 straps across, both at
# 5.4 um for each net. The M6 straps are the walker's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# M5 straps cross each SRAM at twice the core's density and drop onto its M4
# rails. Each SRAM draws its full read power at its centre, and with the
# core's density alone the drop there was 0.52% (run w-signoff-1).
# The core's straps stop 2 um from the SRAMs' pin edges only. Above and
# below an SRAM they run to its edge, because the first row beside it starts
# at the 2 um row halo, and straps stopped at the same line missed that
# row's lower rail: the rail was fed over 55 um of M2, and a clock buffer on
# it dropped 1.15% (run w-ir-1).
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

