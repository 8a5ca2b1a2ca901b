# Detailed route on met1 to met4

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

open_stage 13_grt
set ::clock_tree_built 1
read_constraints

set report_dir [file join $flow_build reports]
file mkdir $report_dir

detailed_route_counted [file join $report_dir route_drc.rpt]
puts "Antenna violations: [check_antennas -report_file [file join $report_dir route_antennas.rpt]]"

save_stage 14_drt
