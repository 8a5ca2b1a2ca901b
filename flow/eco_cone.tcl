# Worst setup and hold through the pins that the ECO moved, one layout at one corner, timed
# with that layout's hand-off parasitics. Run on release 3.0 and on release 3.1, it gives
# the changed cone before and after.

source [file join [file dirname [info script]] corner.tcl]

set corner $::env(CORNER)
open_corner final $corner
read_spef [corner_spef $corner]
read_mode_constraints $::env(MODE_SDC)

# Moved pins of the design's own cells, from the ECO's list
set changes [open $::env(ECO_CHANGES)]
gets $changes
set pins {}
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] inst pin from to
  if {![string match spare_* $inst]} {
    lappend pins $inst/$pin
  }
}
close $changes
if {[llength $pins] == 0} {
  error "no moved pins in $::env(ECO_CHANGES)"
}

set report [open $::env(REPORT) w]
foreach name $pins {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  set row [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $delay path through $name"
    }
    set path [lindex $paths 0]
    lappend row [format "%.3f" [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  puts $report [join $row "\t"]
}
close $report
puts "ECO cone ($corner): [llength $pins] pins in [file tail $::env(REPORT)]"
