# Layout picture of the ECO

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the die's cells and macros without wires
# Every routing layer is hidden, since the top's wires would cover the cells
# that the next step marks. The picture spans the die exactly, so that a
# place maps to a pixel.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }]
save_image -area $area -width $::env(WIDTH) {*}$hidden $::env(IMAGE)
puts "picture of [join $area { }] um written to $::env(IMAGE)"
