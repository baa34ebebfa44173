# Top abstract and timing view

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl

# Load one corner
# The corner is set before the top's settings, because they choose the
# banks' views by it. With several corners loaded, a view takes the slow
# corner's clock to output.
set corner $::env(CORNER)
source $flow_dir/atc_top/settings.tcl
read_kit $macro_lefs $macro_libs
read_db $::env(ROUTED)/$design.odb
read_spef $::env(ROUTED)/$design.spef

# Drop the driving cells from the constraints
# The view would else count the clock port's driver into every arc. Each
# view writes its own copy, because the corners run side by side under make -j.
set in [open $::env(SDC)]
set view_sdc $results/${design}_$::env(VIEW).sdc
set out [open $view_sdc w]
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $out $line
  }
}
close $in
close $out
set ::clock_tree_built 1
read_timing $view_sdc

write_timing_model -library_name ${design}_$corner $results/${design}_$::env(VIEW).lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
