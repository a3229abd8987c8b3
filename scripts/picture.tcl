# Picture of a layout from its DEF, supplies hidden; clock nets alone with PICTURE_CLOCK,
# and the boxes of the cells that match PICTURE_MARK, or those that PICTURE_MARK_FILE
# lists, written out to be marked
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
# Marked cells: the die is drawn over its exact outline, and the cells' boxes in microns go
# to PICTURE_MARK_BOXES for the marks to be drawn on it. PICTURE_MARK_FILE holds more
# marks, already in microns (cell, island and centre lines).
set resolution 0.1
if {[info exists ::env(PICTURE_MARK)] || [info exists ::env(PICTURE_MARK_FILE)]} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
                 [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
  lappend options -area $area
  set boxes [open $::env(PICTURE_MARK_BOXES) w]
  puts $boxes "area $area $resolution"
  if {[info exists ::env(PICTURE_MARK)]} {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $::env(PICTURE_MARK) [$inst getName]]} {
        set box [$inst getBBox]
        puts $boxes "cell [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]"
        incr count
      }
    }
    if {$count == 0} {
      error "no cell matches $::env(PICTURE_MARK)"
    }
  }
  if {[info exists ::env(PICTURE_MARK_FILE)]} {
    set stream [open $::env(PICTURE_MARK_FILE)]
    set count 0
    foreach line [split [read $stream] \n] {
      if {[string trim $line] ne ""} {
        puts $boxes $line
        incr count
      }
    }
    close $stream
    if {$count == 0} {
      error "nothing to mark in $::env(PICTURE_MARK_FILE)"
    }
  }
  close $boxes
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
