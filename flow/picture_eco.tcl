# The ECO's area, with the nets that it routed again and the spare cells that it used

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
set flow_build $::env(FLOW_BUILD)
set picture [file join $flow_build eco_area.png]
file delete $picture
read_def [file join $flow_build final.def]

# Rerouted nets, the tie nets aside, and the spare cells whose pins moved
set nets_file [open [file join $flow_build reports eco_nets.tsv]]
gets $nets_file
set highlighted {}
while {[gets $nets_file line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {![regexp {^spare_[0-9]+_(low|high)$} $name]} {
    gui::highlight_net $name 0
    lappend highlighted $name
  }
}
close $nets_file

set changes_file [open [file join $flow_build reports eco_changes.tsv]]
gets $changes_file
set cells {}
while {[gets $changes_file line] >= 0} {
  dict set cells [lindex [split $line "\t"] 0] 1
}
close $changes_file
foreach name [dict keys $cells] {
  gui::highlight_inst $name 1
}
puts "ECO picture: [llength $highlighted] nets and [dict size $cells] cells highlighted"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Round every pin of the highlighted nets
set box ""
foreach name $highlighted {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
  }
}
set microns [[ord::get_db_block] getDbUnitsPerMicron]
lassign $box x1 y1 x2 y2
save_image -area [list [expr {$x1 / $microns - 40}] [expr {$y1 / $microns - 40}] \
  [expr {$x2 / $microns + 40}] [expr {$y2 / $microns + 40}]] -width 1600 $picture

# save_image only warns when it cannot write
if {![file exists $picture]} {
  error "no picture at $picture"
}
