# Slew at every pin of the clock trees on the final layout, in one mode at one corner

source [file join [file dirname [info script]] corner.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(MODE_SDC)

open_corner final $corner
read_spef [corner_spef $corner]

# Limits as the SDC sets them
# OpenSTA keeps no readable copy of set_max_transition, so the command is watched while the
# SDC is read. A clock-path limit binds where one is set, else the design's own.
set clock_limit ""
set design_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value ""
  foreach word $args {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {"-clock_path" in $args} {
    if {$::clock_limit eq "" || $value < $::clock_limit} {
      set ::clock_limit $value
    }
  } elseif {"-data_path" ni $args && [lindex $args end] eq [current_design]} {
    set ::design_limit $value
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_mode_constraints $sdc
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

if {$clock_limit ne ""} {
  set limit $clock_limit
  set limit_source "clock-path limit"
} elseif {$design_limit ne ""} {
  set limit $design_limit
  set limit_source "design limit (no clock-path limit is set)"
} else {
  error "the SDC of $mode sets no transition limit"
}

# Clock network from each clock's source, through buffers, inverters, gates and muxes to
# the register and macro clock pins
proc is_sink {cell} {
  set master [get_property $cell ref_name]
  return [expr {[regexp {^sky130_fd_sc_hd__(s?e?df|dl[xr])} $master] || $master eq $::sram_master}]
}

set tree_pins {}
set seen_nets {}
set drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend drivers $source
  }
}
while {[llength $drivers] > 0} {
  set driver [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  lappend tree_pins $driver
  foreach net [get_nets -quiet -of_objects $driver] {
    # An output left open, as on the load gates of antenna repair, yields a net without a name
    if {[catch {get_full_name $net} name]} {
      continue
    }
    if {[dict exists $seen_nets $name]} {
      continue
    }
    dict set seen_nets $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend tree_pins $load
      set cell [get_cells -of_objects $load]
      if {[is_sink $cell]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        lappend drivers $output
      }
    }
  }
}

# Slew of each pin, the worse edge of the late value
set report_dir [file join $flow_build reports]
file mkdir $report_dir
set rows {}
set over 0
set unread 0
foreach pin $tree_pins {
  set rise [get_property $pin actual_rise_transition_max]
  set fall [get_property $pin actual_fall_transition_max]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    incr unread
    continue
  }
  set slew [expr {max($rise, $fall)}]
  lappend rows [list $slew [get_full_name $pin]]
  if {$slew > $limit} {
    incr over
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

set report_file [file join $report_dir clock_slew_${mode}_$corner.txt]
set report [open $report_file w]
puts $report "Clock tree slew, mode $mode, corner $corner, [llength $rows] pins"
puts $report [format "Limit %.3f ns, the SDC's %s" $limit $limit_source]
puts $report [format "Worst %.3f ns, %d pins over the limit, %d pins without a slew" \
  [lindex $rows 0 0] $over $unread]
puts $report ""
foreach row [lrange $rows 0 19] {
  puts $report [format "%8.3f  %s" {*}$row]
}
close $report
puts [format "Clock slew %s %s: worst %.3f ns against %.3f ns on %d pins, %d over, %d unread" \
  $mode $corner [lindex $rows 0 0] $limit [llength $rows] $over $unread]

if {[llength $rows] == 0 || $over > 0 || $unread > 0} {
  puts "Clock slew check fails: see $report_file"
  exit 1
}
