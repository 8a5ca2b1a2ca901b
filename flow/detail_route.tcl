# Detailed route on met1 to met4

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

open_stage 13_grt
set ::clock_tree_built 1
read_constraints

set report_dir [file join $flow_build reports]
file mkdir $report_dir

# Decap in the free sites
# Decap goes in before detailed routing, since cells added to a routed block can break
# spacing to its wires. Gaps of one or two sites stay for antenna diodes and plain fill.
set decap_capacitance [dict create]
set decap_table [open [file join $::env(TECH_DIR) decap.tsv]]
foreach line [split [read $decap_table] "\n"] {
  if {[regexp {^(sky130_fd_sc_hd__decap_[0-9]+)\t([0-9.]+)$} $line -> master capacitance]} {
    dict set decap_capacitance $master $capacitance
  }
}
close $decap_table
if {[dict size $decap_capacitance] == 0} {
  error "no decap cells in the set-up's decap table"
}
set decap_cells [lsort -stride 2 -index 1 -real -decreasing $decap_capacitance]
analyze_power_grid -net $power_net -corner slow
insert_decap -target_cap 1e9 -cells $decap_cells -net $power_net
connect_supplies
report_decap $decap_capacitance [file join $report_dir decap.txt]

detailed_route_counted [file join $report_dir route_drc.rpt]
puts "Antenna violations: [check_antennas -report_file [file join $report_dir route_antennas.rpt]]"

save_stage 14_drt
