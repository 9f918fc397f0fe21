foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set folder [file normalize $::env(LAYOUT_PICTURES)]
file mkdir $folder
set size [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$size / 1600.0}]

# display controls apply only through save_image outside the GUI
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $folder top_placement.png]
