# Layout picture of the ECO, with the nets that it routed again and the spare cells that it used

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
set eco_build $::env(ECO_BUILD)
set pictures [list [file join $eco_build final.png] [file join $eco_build eco_area.png]]
file delete {*}$pictures
read_def [file join $eco_build final.def]

# Rerouted nets in one colour, the spare cells whose pins moved in another
set nets_file [open [file join $eco_build reports eco_nets.tsv]]
gets $nets_file
set routed 0
while {[gets $nets_file line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {![regexp {^spare_[0-9]+_(low|high)$} $name]} {
    gui::highlight_net $name 0
    incr routed
  }
}
close $nets_file

set changes_file [open [file join $eco_build reports eco_changes.tsv]]
gets $changes_file
set spares {}
while {[gets $changes_file line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {[string match spare_* $name]} {
    dict set spares $name 1
  }
}
close $changes_file
foreach name [dict keys $spares] {
  gui::highlight_inst $name 1
}
puts "ECO picture: $routed nets and [dict size $spares] spare cells highlighted"

# The highlights over the macros, with the other nets and the cells left out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# A save without -area fails in this mode, so the die is given
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / $microns}] [expr {[$die yMin] / $microns}] \
  [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]] -width 1600 [file join $eco_build final.png]

# The ECO's area, from the thresholds register to the output unit
save_image -area {1150 650 2100 950} -width 1900 [file join $eco_build eco_area.png]

# save_image only warns when it cannot write
foreach picture $pictures {
  if {![file exists $picture]} {
    error "no picture at $picture"
  }
}
