source [file dirname [info script]]/settings.tcl

# the placed design from its DEF, cells and macros without wires
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $stage_dir/5_place.def
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} $stage_dir/placement.png
