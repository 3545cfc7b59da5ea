# CLOCK WIRES
# The tree is routed on the middle layers, so it is estimated with M5's
# resistance, not the platform's default.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built, so that
# the SRAMs get no macro tree of their own. post_cts.tcl taps them ahead of
# the register tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "pre_cts.tcl: [$inst getName] has no clock connection" }
  $pin disconnect
}
