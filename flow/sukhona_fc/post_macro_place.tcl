# REGIONS
# The row 3 spine registers and the logic that only they read are held in the
# spine at the height of the row 2 walker pins, halfway along the request and
# result paths. The rest of the top's logic is held at the south end of the
# spine, under the pins. Both regions are inclusive, so repair buffers and
# other cells may still share them.
source $::env(REGIONS_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spine [odb::dbRegion_create $block spine_stage]
$spine setRegionType INCLUSIVE
odb::dbBox_create $spine {*}[lmap value $spine_box { expr {round($value * $dbu)} }]
set south [odb::dbRegion_create $block south_logic]
$south setRegionType INCLUSIVE
odb::dbBox_create $south {*}[lmap value $south_box { expr {round($value * $dbu)} }]

foreach name $spine_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "post_macro_place.tcl: spine cell $name is not in the design" }
  $spine addInst $inst
}
set southern 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
  $south addInst $inst
  incr southern
}
puts "post_macro_place.tcl: [llength $spine_cells] cells in spine_stage, $southern in south_logic"

# BOTTOM ROW
# The lower rail of the first row lies on the die edge, and under the pins
# the M5 straps stop short of it, so that rail would be fed along M1 and M2
# from far away. The row is removed before the taps go in, and no cell is
# placed there.
set die_bottom [[$block getDieArea] yMin]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $die_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "post_macro_place.tcl: $removed row(s) on the die edge removed"
