# Bank abstract and timing view

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

# Load one corner
# With several corners loaded, a view takes the slow corner's clock to output.
set corner $::env(CORNER)
read_kit $macro_lefs $macro_libs
read_db $::env(ROUTED)/$design.odb
read_spef $::env(ROUTED)/$design.spef

# Drop the driving cells from the constraints
# The view would else count the clock port's driver into every arc. The copy
# lies in another folder, so the files that the SDC sources from its own
# folder are named by their full path.
set in [open $::env(SDC)]
set view_sdc $results/${design}_view.sdc
set out [open $view_sdc w]
set sdc_dir [file dirname [file normalize $::env(SDC)]]
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $out [string map [list {[file dirname [info script]]} [list $sdc_dir]] $line]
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
