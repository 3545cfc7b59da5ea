set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {!$released} { error "spares_release.tcl: no fixed spare cell found" }
puts "spares_release.tcl: $released spare cells released for legalization"
