# Picture of a layout from its DEF, supplies hidden; clock nets alone with PICTURE_CLOCK
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

set options {}
foreach option {{Nets/Power false} {Nets/Ground false}} {
  lappend options -display_option $option
}
if {[info exists ::env(PICTURE_CLOCK)]} {
  foreach option {{Nets/Signal false} {Nets/Clock true}} {
    lappend options -display_option $option
  }
}
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
