# Picture of a layout from its DEF, supplies hidden; clock nets alone with PICTURE_CLOCK,
# and the cells that match PICTURE_MARK highlighted on the part of the die around them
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
# Marked cells are shown on a part of the die around them, with signal wires hidden
set resolution 0.1
if {[info exists ::env(PICTURE_MARK)]} {
  lappend options -display_option {Nets/Signal false}
  select -type Inst -name $::env(PICTURE_MARK) -highlight 0
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_MARK) [$inst getName]]} {
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      }
      lassign $box left bottom right top
      set box [list [expr {min($left, [$cell xMin])}] [expr {min($bottom, [$cell yMin])}] \
                   [expr {max($right, [$cell xMax])}] [expr {max($top, [$cell yMax])}]]
    }
  }
  if {$box eq ""} {
    error "no cell matches $::env(PICTURE_MARK)"
  }
  set margin [expr {10 * $unit}]
  lassign $box left bottom right top
  lappend options -area [list [expr {($left - $margin) / double($unit)}] [expr {($bottom - $margin) / double($unit)}] \
                             [expr {($right + $margin) / double($unit)}] [expr {($top + $margin) / double($unit)}]]
  set resolution 0.04
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
