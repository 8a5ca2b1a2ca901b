# Detailed route on met1 to met4

source [file join [file dirname [info script]] load.tcl]

open_stage 13_grt
set ::clock_tree_built 1
read_constraints

set report_dir [file join $flow_build reports]
file mkdir $report_dir

set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Violations left by the router, one marker each in its report
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Router violations: $violations"
puts "Antenna violations: [check_antennas -report_file [file join $report_dir route_antennas.rpt]]"

save_stage 14_drt
