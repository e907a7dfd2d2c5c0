foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_INPUT)

# placement density in 40 um bins over the macros, without wires, so that
# the picture stays small and shows the channels and the spine
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement rebuild
save_image -width 640 -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(LAYOUT_OUTPUT)
