# The grid tool also makes pins of the rail and strap ends below the layer on
# which the parent level joins the supplies. Their shapes are removed from the
# database in memory only, and the database is never written back.
proc keep_supply_pins_on {layer} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set kept 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          incr kept
        } else {
          odb::dbBox_destroy $box
        }
      }
    }
    if {$kept == 0} { error "supply pin [$bterm getName] has no shape on $layer" }
    puts "supply pin [$bterm getName]: $kept shapes on $layer"
  }
}
