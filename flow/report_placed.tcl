# Placed timing at the slow corner against the stage margin, utilization and a global
# route estimate of congestion

source [file join [file dirname [info script]] load.tcl]

open_stage 11_placed
read_constraints
estimate_parasitics -placement

set report_dir [file join $flow_build reports]
file mkdir $report_dir

# Setup slack by clock, against the placement margin of each period
set failed 0
foreach clock [list $pixel_clock $fabric_clock] {
  set period [get_property [get_clocks $clock] period]
  set margin [expr {$stage_margin(place) * $period}]
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin -corner slow]
  set tns 0.0
  set shortfall 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set tns [expr {$tns + min(0.0, $slack)}]
    set shortfall [expr {$shortfall + $slack - $margin}]
  }
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  set wns [get_property $worst slack]
  set verdict [expr {$wns >= $margin ? "meets" : "misses"}]
  if {$wns < $margin} {
    set failed 1
  }
  puts [format "Placed setup %s: WNS %.3f ns, TNS %.3f ns, %d endpoints under the margin of %.3f ns (%.3f ns in all): %s" \
    $clock $wns $tns [llength $paths] $margin $shortfall $verdict]
}

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  > [file join $report_dir placed_setup_slow.rpt]
report_tns -digits 3
report_wns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir placed_design_rules.rpt]
report_design_area

# Congestion estimate on met1 to met4
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file [file join $report_dir placed_congestion.rpt]

if {$failed} {
  puts "Placed setup slack misses the stage margin"
}
