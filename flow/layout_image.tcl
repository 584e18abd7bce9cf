source [file dirname [info script]]/settings.tcl

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $stage_dir/final.def

# colours by unit
# the numbers are OpenROAD's highlight groups, whose colours are fixed: 0 green, 1 yellow, 2 cyan,
# 3 magenta, 4 red, 7 blue, 8 orange, 12 pink and 15 turquoise, drawn at partial opacity
set unit_groups {
  u_element_array 0
  u_twiddle_unit 12
  u_bank_xbar 2
  u_addr_gen 7
  g_group 3
  u_stream_in 1
  u_stream_out 8
  u_ctrl_regs 4
  u_lite_slave 4
  u_sequencer 4
}
set macro_group 15

# highlights and macro labels
set highlights {}
set labels {}
set cell_count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set plain [string map {\\ {}} $name]
    if {[regexp {^g_coef\[(\d+)\]} $plain -> index]} {
      set text "coef $index"
    } elseif {[regexp {^g_twiddle\[(\d+)\]} $plain -> index]} {
      set text "twiddle $index"
    } elseif {[regexp {^g_group\[(\d+)\]\.g_bank\[(\d+)\]} $plain -> group bank]} {
      set text "bank $group.$bank"
    } else {
      error "no label for the macro $plain"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend highlights $name $macro_group
    lappend labels $x $y $text
    continue
  }
  foreach {prefix group} $unit_groups {
    if {[string match $prefix* $name]} {
      lappend highlights $name $group
      dict incr cell_count $prefix
      break
    }
  }
}

# a renamed unit would silently lose its colour
foreach {prefix group} $unit_groups {
  if {![dict exists $cell_count $prefix]} {
    error "no cells of $prefix in $stage_dir/final.def"
  }
}
if {$labels eq {}} {
  error "no macros in $stage_dir/final.def"
}
puts "cells by unit: $cell_count"

# cells drawn as boxes, no wires, pins, rows or fill
# highlights and labels need the window, so the drawing runs inside a hidden one
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  foreach {name group} $::highlights { gui::highlight_inst $name $group }
  foreach {x y text} $::labels { add_label -position [list $x $y] -size 9 $text }
  save_image -resolution 0.25 $::stage_dir/layout.png
}

file delete $stage_dir/layout.png
gui::show draw false

# legend colours only
# the drawing is antialiased into some 40,000 shades, which a 16-colour reduction merges across
# units (stream in with stream out), so every pixel is mapped to the nearest colour of the legend
set palette {#000000 #505052 #a0a0a4 #ffffff #195852 #09ff00 #ffff00 #09fff6 #ff09f6 #ff0900 #0909f6 #ffa700 #ffc0c5}
exec convert $stage_dir/layout.png ( {*}[lmap colour $palette {string cat xc:$colour}] +append \
  -write mpr:palette +delete ) +dither -remap mpr:palette $stage_dir/layout.png
