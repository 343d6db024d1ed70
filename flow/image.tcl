# Picture of a layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show a window with its supply straps, or the whole level without them
set options [list -resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15 }]]
if { [info exists ::env(IMAGE_AREA)] } {
  lappend options -area $::env(IMAGE_AREA)
  foreach layer [split [expr { [info exists ::env(IMAGE_HIDE)] ? $::env(IMAGE_HIDE) : "" }]] {
    lappend options -display_option [list Layers/$layer false]
  }
} else {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
# Highlight the named nets, each in a colour of its own, and show no other wire; this needs the GUI (openroad -gui)
if { [info exists ::env(IMAGE_NETS)] } {
  set group 0
  foreach name $::env(IMAGE_NETS) {
    if { [[ord::get_db_block] findNet $name] ne "NULL" } {
      select -type Net -name $name -highlight $group
    }
    incr group
  }
  foreach kind { Signal Power Ground Clock } {
    lappend options -display_option [list Nets/$kind false]
  }
}
save_image {*}$options $::env(IMAGE_FILE)
exit
