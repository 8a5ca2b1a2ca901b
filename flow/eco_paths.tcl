# Worst path through each net that the ECO routed again, as sign-off timed one mode at
# one corner, for release 1.1's run and for release 1.0's on the same nets. Names are
# compared without the escapes that the database and the timer write differently.

set run $::env(SIGNOFF_RUN)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set report_file $::env(REPORT)

set corner_dir [file join $run timing $mode $corner]
source [file join [file dirname [info script]] signoff_session.tcl]

set nets_file [open $::env(ECO_NETS)]
gets $nets_file
set wanted {}
while {[gets $nets_file line] >= 0} {
  dict set wanted [string map {\\ ""} [lindex [split $line "\t"] 0]] 1
}
close $nets_file

# Each search frees the paths of the one before, so only numbers and names are kept.
set path_delay [expr {$side eq "setup" ? "max" : "min"}]
set report [open $report_file w]
puts $report "net\tslack_ns\tstartpoint\tendpoint"
set found 0
set worst_net ""
set worst_slack ""
foreach net [get_nets -hierarchical *] {
  set name [string map {\\ ""} [get_full_name $net]]
  if {![dict exists $wanted $name]} {
    continue
  }
  incr found
  set slack ""
  foreach end [find_timing_paths -through $net -path_delay $path_delay -group_path_count 1 -sort_by_slack] {
    if {$slack eq "" || [$end slack] < $slack} {
      set slack [$end slack]
      set start_name [get_full_name [get_property $end startpoint]]
      set end_name [get_full_name [get_property $end endpoint]]
    }
  }
  if {$slack eq ""} {
    puts $report "$name\t-\t-\t-"
    continue
  }
  puts $report [format "%s\t%.3f\t%s\t%s" $name [expr {$slack * 1e9}] $start_name $end_name]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_net $net
  }
}
close $report
puts "ECO paths ($mode, $corner, $side): $found of [dict size $wanted] nets found in [file tail $run]"

# The worst of them in full
if {$worst_net ne ""} {
  sta::set_report_path_format full
  sta::set_report_path_digits 3
  sta::redirect_file_begin [file rootname $report_file].path
  report_checks -through $worst_net -path_delay $path_delay -format full -digits 3
  sta::redirect_file_end
}
