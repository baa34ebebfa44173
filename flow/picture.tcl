# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros, pins and straps
# The M1 and M2 rails and the top's M8 and M9 mesh would cover the cells, so
# they are left out.
save_image -resolution 0.1 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE)
