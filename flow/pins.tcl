# Ports by edge, in data-flow order across the band between the macro rows

source [file join [file dirname [info script]] load.tcl]

open_stage 02_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [um [$die yMax]]

# The band runs from the south macros' top edge to the north macros' bottom edge
set band_low 0.0
set band_high $die_top
foreach inst [srams] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq $north_orient} {
    set band_high [expr {min($band_high, [um [$box yMin]])}]
  } else {
    set band_low [expr {max($band_low, [um [$box yMax]])}]
  }
}
set middle [expr {($band_low + $band_high) / 2.0}]
set mid_low [expr {$middle - $pin_mid_window / 2.0}]
set mid_high [expr {$middle + $pin_mid_window / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    error "no ports match $patterns"
  }
  return $names
}

# West edge: pixel clock, reset and status at mid-height, the stream and its clock
# above them, scan inputs below
set_io_pin_constraint -region left:$mid_low-$mid_high \
  -pin_names [port_names [list $pixel_clock rst_pix_n st_*]]
set_io_pin_constraint -region left:$mid_high-$band_high \
  -pin_names [port_names [list s_* $fabric_clock rst_fab_n]]
set_io_pin_constraint -region left:$band_low-$mid_low \
  -pin_names [port_names [list $scan_in_port* $scan_enable_port $scan_mode_port]]

# East edge: halftoner interface across the band, scan outputs below it
set_io_pin_constraint -region right:$mid_low-$band_high -pin_names [port_names [list m_*]]
set_io_pin_constraint -region right:$band_low-$mid_low -pin_names [port_names [list $scan_out_port*]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

save_stage 03_pins
