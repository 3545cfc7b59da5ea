foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps cover the cells at this scale, so only cells, macros and pins are drawn.
set hidden {Nets/Power Nets/Ground Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
