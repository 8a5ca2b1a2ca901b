# Ports in release 1.1's order, on the edges of the band between the macro rows

source [file join [file dirname [info script]] load.tcl]

open_stage 02_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Release 1.1's pin table
# Release 1.1 placed the ports from the data flow: the pixel clock, reset and status at
# mid-height of the west edge, the stream and its clock above them, scan inputs below;
# the halftoner interface across the band on the east edge, scan outputs below it.
set pin_table [file join [file dirname [info script]] pins_release_1_1.tsv]
set pins {}
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    outline {
      lassign $fields - - table_width table_height
    }
    pin {
      if {[lindex $fields 3] eq "SIGNAL"} {
        lappend pins [lrange $fields 1 end]
      }
    }
  }
}
close $table

# Release 2.0 drops in for release 1.1, so on release 1.1's outline every port keeps its
# shape. On another outline the ports keep their layers, sides, order and spacing and their
# distance from the band's middle, in whole tracks. East ports move to the east edge.
set shift_x 0.0
set shift_y 0.0
if {abs($die_width - $table_width) > 0.001 || abs($die_height - $table_height) > 0.001} {
  lassign [band_edges] band_low band_high
  set band_middle [expr {[um [expr {$band_low + $band_high}]] / 2.0}]
  set shift_x [expr {$die_width - $table_width}]
  set track_pitch [um [[[[ord::get_db] getTech] findLayer $pin_hor_layer] getPitchY]]
  set shift_y [expr {round(($band_middle - $pin_table_band_middle) / $track_pitch) * $track_pitch}]
  puts [format "Band middle %.2f um; ports moved by %.2f um from release 1.1's, east ports by %.2f um to the east edge" \
    $band_middle $shift_y $shift_x]
}

set placed {}
foreach pin $pins {
  lassign $pin name - - layer side - box
  lassign $box x1 y1 x2 y2
  if {[get_ports -quiet $name] eq ""} {
    error "$pin_table names $name, which is no port of the design"
  }
  set x [expr {($x1 + $x2) / 2.0}]
  if {$side eq "east"} {
    set x [expr {$x + $shift_x}]
  }
  place_pin -pin_name $name -layer $layer \
    -location [list $x [expr {($y1 + $y2) / 2.0 + $shift_y}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  lappend placed $name
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed && $name ni [list $power_net $ground_net]} {
    error "port $name has no position in $pin_table"
  }
}
puts "Ports placed: [llength $placed]"

save_stage 03_pins
