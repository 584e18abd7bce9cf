source [file dirname [info script]]/settings.tcl

# the routed design from its DEF, with the signal layers above the cell rows
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $stage_dir/final.def
save_image -resolution 0.25 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Instances/Physical/* false} $stage_dir/layout.png
