# Layout picture of the ECO

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Mark the cells that the ECO added
set in [open $::env(NEW_CELLS)]
set marked 0
foreach name [split [read $in] \n] {
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  gui::highlight_inst $name 0
  incr marked
}
close $in
puts "$marked new cells marked"

# Draw the cells and macros without wires
# Every routing layer is hidden, since the top's wires would cover the
# marked cells.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(IMAGE)
