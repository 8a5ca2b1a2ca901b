# Worst setup or hold paths by class, as sign-off timed one mode at one corner
#
# This repeats the corner that sign-off judged, from the inputs that its timing script for
# the mode and corner lists, and fails unless every class's endpoint count and worst slacks
# match the figures sign-off wrote. It runs in OpenROAD, as sign-off does, because the
# router's timer takes a reference pin's early arrival for an output port's capture edge,
# which moved output slacks by up to 0.21 ns.

set run $::env(SIGNOFF_RUN)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set report_file $::env(REPORT)
set count 5

# Sign-off writes slacks to the femtosecond, so half a picosecond allows for rounding alone.
set tolerance 0.0005

set corner_dir [file join $run timing $mode $corner]
source [file join [file dirname [info script]] signoff_session.tcl]

# Classes
set port_names {}
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}
set macro_names {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set macro_names [get_full_name $cell] 1
  }
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc path_class {role start end} {
  if {$role in {recovery removal}} {
    return reset
  }
  set from_port [dict exists $::port_names $start]
  set to_port [dict exists $::port_names $end]
  if {!$from_port && [dict exists $::macro_names [instance_of $start]]} {
    return sram_read
  }
  if {!$to_port && [dict exists $::macro_names [instance_of $end]]} {
    return sram_write
  }
  if {$from_port && $to_port} {
    return input_to_output
  }
  if {$from_port} {
    return input_to_register
  }
  if {$to_port} {
    return register_to_output
  }
  return register_to_register
}

set class_titles [dict create \
  register_to_register "Register to register" \
  input_to_register "Input to register" \
  register_to_output "Register to output" \
  input_to_output "Input to output" \
  sram_read "SRAM read (from a macro's clock pin)" \
  sram_write "SRAM address and data (into a macro's input pin)" \
  reset "Reset recovery and removal"]

# Worst path to each endpoint, in every path group
set path_delay [expr {$side eq "setup" ? "max" : "min"}]
set worst {}
foreach end [find_timing_paths -path_delay $path_delay -group_path_count 10000000] {
  set end_name [get_full_name [$end pin]]
  set start_name [get_full_name [get_property $end startpoint]]
  set slack [expr {[$end slack] * 1e9}]
  set key [list [$end check_role] $end_name]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start_name $end]
  }
}

set by_class {}
dict for {key value} $worst {
  lassign $key role end_name
  lassign $value slack start_name end
  dict lappend by_class [path_class $role $start_name $end_name] [list $slack $role $start_name $end_name $end]
}

# Sign-off's own endpoint slacks, by the same classes
set signoff_side [expr {$side eq "setup" ? "max" : "min"}]
set signoff_worst {}
set facts [open [file join $corner_dir sta.tsv]]
while {[gets $facts line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $signoff_side} {
    continue
  }
  lassign $fields - - role - slack end_name start_name
  set key [list $role $end_name]
  if {![dict exists $signoff_worst $key] || $slack < [lindex [dict get $signoff_worst $key] 0]} {
    dict set signoff_worst $key [list $slack $start_name]
  }
}
close $facts
if {[dict size $signoff_worst] == 0} {
  error "[file join $corner_dir sta.tsv] holds no $signoff_side slacks"
}
set signoff_class {}
dict for {key value} $signoff_worst {
  lassign $key role end_name
  lassign $value slack start_name
  dict lappend signoff_class [path_class $role $start_name $end_name] $slack
}

# Agreement, class by class
set disagreements {}
dict for {class title} $class_titles {
  set ours [expr {[dict exists $by_class $class] ? [lsort -real -index 0 [dict get $by_class $class]] : {}}]
  set theirs [expr {[dict exists $signoff_class $class] ? [lsort -real [dict get $signoff_class $class]] : {}}]
  dict set by_class $class $ours
  if {[llength $ours] != [llength $theirs]} {
    lappend disagreements "$class: [llength $ours] endpoints here, [llength $theirs] in sign-off's figures"
    continue
  }
  foreach row [lrange $ours 0 [expr {$count - 1}]] slack [lrange $theirs 0 [expr {$count - 1}]] {
    if {abs([lindex $row 0] - $slack) > $tolerance} {
      lappend disagreements [format "%s: %.6f ns here at %s, %.6f ns in sign-off's figures" \
        $class [lindex $row 0] [lindex $row 3] $slack]
    }
  }
}

# Report
sta::set_report_path_format full
sta::set_report_path_digits 3
sta::set_report_path_fields 0 0 0 0 0 0 0 0
sta::set_report_path_no_split 1

proc path_points {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set kept {}
  set in_summary 0
  foreach line [split $text "\n"] {
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(|^-+$|^\s*$} $line]} {
      continue
    }
    if {[regexp {data required time$} $line] && $in_summary == 0} {
      set in_summary 1
    } elseif {$in_summary == 1 && [regexp {data (required|arrival) time$} $line]} {
      continue
    }
    lappend kept "    $line"
  }
  return [join $kept "\n"]
}

set report [open $report_file w]
puts $report "Worst $side paths by class, mode $mode, corner $corner, as sign-off timed them"
puts $report "Inputs from [file join $corner_dir sta.tcl]"
puts $report ""
puts $report [format "%-52s %9s %11s %11s" class endpoints "worst (ns)" "5th (ns)"]
dict for {class title} $class_titles {
  set rows [dict get $by_class $class]
  if {[llength $rows] == 0} {
    puts $report [format "%-52s %9d %11s %11s" $title 0 - -]
    continue
  }
  set last [lindex $rows [expr {min($count, [llength $rows]) - 1}] 0]
  puts $report [format "%-52s %9d %11.3f %11.3f" $title [llength $rows] [lindex $rows 0 0] $last]
}
puts $report ""

# Port paths of the stream and halftoner interfaces
puts $report [format "%-52s %9s %11s" "port group" endpoints "worst (ns)"]
foreach {title pattern end} {
  "From s_* inputs" s_* start
  "To s_* outputs" s_* end
  "From m_* inputs" m_* start
  "To m_* outputs" m_* end
} {
  set slacks {}
  foreach class {input_to_register register_to_output input_to_output} {
    foreach row [dict get $by_class $class] {
      lassign $row slack role start_name end_name
      set name [expr {$end eq "start" ? $start_name : $end_name}]
      if {[dict exists $port_names $name] && [string match $pattern $name]} {
        lappend slacks $slack
      }
    }
  }
  if {[llength $slacks] == 0} {
    puts $report [format "%-52s %9d %11s" $title 0 -]
  } else {
    puts $report [format "%-52s %9d %11.3f" $title [llength $slacks] [lindex [lsort -real $slacks] 0]]
  }
}
puts $report ""
if {[llength $disagreements] == 0} {
  puts $report "Every class's endpoint count and $count worst slacks match sign-off's figures within [expr {$tolerance * 1000}] ps."
} else {
  foreach line $disagreements {
    puts $report "Differs from sign-off: $line"
  }
}

dict for {class title} $class_titles {
  puts $report ""
  puts $report "== $title"
  set rows [dict get $by_class $class]
  if {[llength $rows] == 0} {
    puts $report "No $side checks in this class."
    continue
  }
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slack role start_name end_name end
    puts $report ""
    puts $report [format "%s slack %.3f ns, %s to %s" $role $slack $start_name $end_name]
    puts $report [path_points $end]
  }
}
close $report

puts [format "Path excerpts %s %s %s: worst %.3f ns, %d differences from sign-off" \
  $mode $corner $side [expr {[sta::worst_slack_cmd $path_delay] * 1e9}] [llength $disagreements]]
if {[llength $disagreements] > 0} {
  foreach line $disagreements {
    puts "Differs from sign-off: $line"
  }
  exit 1
}
