# Ports at release 1.1's positions, on the edges of the band between the macro rows

source [file join [file dirname [info script]] load.tcl]

open_stage 02_macros

# Release 1.1's positions
# Release 2.0 drops in for release 1.1, so every signal port takes the shape that release
# 1.1's LEF gives it. Release 1.1 placed them from the data flow: the pixel clock, reset and
# status at mid-height of the west edge, the stream and its clock above them, scan inputs
# below; the halftoner interface across the band on the east edge, scan outputs below it.
set pin_table [file join [file dirname [info script]] pins_release_1_1.tsv]
set placed {}
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ne "SIGNAL"} {
    continue
  }
  lassign $fields - name - - layer side - box
  lassign $box x1 y1 x2 y2
  if {[get_ports -quiet $name] eq ""} {
    error "$pin_table names $name, which is no port of the design"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  lappend placed $name
}
close $table

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed && $name ni [list $power_net $ground_net]} {
    error "port $name has no position in $pin_table"
  }
}
puts "Ports placed at release 1.1's positions: [llength $placed]"

save_stage 03_pins
