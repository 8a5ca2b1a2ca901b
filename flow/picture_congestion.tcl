# Placement density of the globally routed stage, with a box round each gcell that the
# router's congestion report names as overflowed

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def [file join $::env(FLOW_BUILD) 13_grt.def]

# Overflowed gcells
set report_path [file join $::env(FLOW_BUILD) reports groute_congestion.rpt]
set report [open $report_path]
set text [read $report]
close $report
set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
foreach {match x1 y1 x2 y2} $boxes {
  # Drawn three gcells wide, so that a single gcell shows at the picture's scale
  set grow [expr {$x2 - $x1}]
  set x1 [expr {$x1 - $grow}]
  set y1 [expr {$y1 - $grow}]
  set x2 [expr {$x2 + $grow}]
  set y2 [expr {$y2 + $grow}]
  gui::add_ruler $x1 $y1 $x2 $y1 "" "" 0
  gui::add_ruler $x2 $y1 $x2 $y2 "" "" 0
  gui::add_ruler $x2 $y2 $x1 $y2 "" "" 0
  gui::add_ruler $x1 $y2 $x1 $y1 "" "" 0
}
puts "Congestion picture: [expr {[llength $boxes] / 5}] overflowed gcells from $report_path"

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -resolution 3.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
