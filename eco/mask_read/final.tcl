# FINAL VIEWS
# The spliced DEF is read once more, so that the final DEF, database and
# netlist all come from the writer that made release 1.3's.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
