# Picture of a layout from its DEF, drawn by OpenROAD's viewer

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Routing layers are hidden but for those asked for
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set shown [expr {[lsearch $::env(PICTURE_LAYERS) $layer] >= 0}]
  lappend options -display_option [list Layers/$layer $shown]
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
