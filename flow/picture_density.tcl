# Placement density of the placed design, with the macros

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def [file join $::env(FLOW_BUILD) 11_placed.def]

# Density in 10 um bins over the macros' outlines, without the cells and the supply grid
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement ShowLegend 1
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
